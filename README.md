# CARNAC-IMC

CARNAC-IMC is the ingress mirror copier and shared cell buffer of one switch pipe.
Four ingress ports write 32-byte cells into a 4,096-cell buffer kept as linked cell chains, a mirrored packet is written twice as it arrives, and egress reads the cells back over four lanes.
It is built in ASAP7 at 1.06 GHz (943 ps) as four placements of one buffer partition (`imc_bnk`), one scheduler partition (`imc_sch`) and the top (`imc_top`), with 64 SRAM macros.

![Routed imc_top (top-flow-15)](doc/images/imc_top_route.png)

The design is not signed off.
RTL is frozen at commit e6c9b03; later RTL changes need a reason from a report, a review row or a failing test.
Since then SCH's credit returns reach its bank tables without an edge register (review row P1, a failing sustained run), a hand-out's set wins over a free's clear of one allocated bit (review row P2) and each BNK bank registers its readiness for the pointer choice (BNK's worst path at sign-off); runs/function_p1_p2.rst records the runs.
The allocation round exchanges chains with idle copies beside its one mover, keeps in place every idle copy that the mover could need, and ranks a mover's targets so that a displaced chain lands where it can be served (specification, Dual-write scheduler; runs/sustained_allocation.rst).
The last finished layouts are sch-flow-17 (a5711c8) for SCH and top-flow-16 (9de9ff9) for the top, both of the allocation round before the exchanges, and bnk-flow-17 (efb0f6b) for BNK, whose RTL has not changed since; the signed-off figures below come from them.
SCH's layout of the current round (sch-flow-26, at e0a011e on the round of 208f04a) is routed with 102 violations and no ECO, and its figures are given as such (runs/layout_21.rst).
The partitions' outlines are fixed at 52% of their cores: BNK 130.032 x 272.16 um, SCH 183.816 x 71.28 um, and the die 542.322 x 379.08 um (specification, Floorplan, Outlines).
BNK was built again from synthesis on the changed RTL (bnk-flow-15, 06c0a49), routed clean, given a timing ECO that changes threshold voltages alone on the routed block, and run through the whole sign-off, again at 517bff0 (SIGNOFF OPEN, 25 checks passed, with slack, drop and slew open; runs/routed_eco_vt.rst, runs/signoff.csv).
SCH was routed on sch-flow-17's guides to 77 violations, then routed again to none by its timing ECO, given the same threshold voltage ECO and run through the whole sign-off (SIGNOFF OPEN, 24 checks passed among them routing, DRC, LVS, gatesim and drop, with slack, port-register skew and slew open).
The ECO that repairs with new cells and routes the block again is kept at SCH, where its route again cleared the first route's violations, and dropped at BNK, where it took setup from -83.7 to -228.4 ps.
The top is built on the views of bnk-flow-15 and sch-flow-17 with constraints that set the specification's slew limit on every pin and take setup from the scan inputs in mode shift alone, and a hold margin of 12 ps after the tree (top-flow-15, 2e7f3a1, routed at e13ba3c; runs/top_flow_15.rst). Detailed routing left 2 violations at partition pins after its 64 passes; the whole sign-off (recorded) ends in SIGNOFF FAIL with 23 checks passed, among them DRC, LVS, parasitics, equivalence, gatesim, mutants and the planted faults, and its setup improved from -179.7 to -83.4 ps, while routing and crossings fail and hold (-27.4 ps), slew (18 pins), port-register skew (59.6 ps), static drop (4.50%) and levels stay open. Crossings failed only because the scan inputs, which mode func no longer times for setup, read as asynchronous there; the configuration now lists them as static, and that check alone passes on the same database.
Scan chains are ordered by clock leaf after each tree and BNK's memory lead is set at FF: hold buffers after the tree fell to 3,637 at BNK (7,684 before on one placement) and 2,136 at SCH (3.9% of its cells), and with its critical nets on the layers of least resistance SCH's global route reads -57.4 ps where it read -286.8 ps (runs/clock_trees.rst, runs/stage_correlation.rst).
The whole design has been timed flat in both modes at SS and FF with every net annotated on every level's latest routed database (flat-18), and the partitions' budgets were revised once from the first flat timing; the budget table now reads flat-18 (runs/budget_record.rst, runs/budget_table.rst, runs/top_flow_15.rst). With the nets between partitions buffered, the outer write port went from -462.2 ps (flat-17) to -106.9 ps, and the partitions' mean register arrivals lie within 12 ps of the top's.
`signoff run --release` was run at every level on these databases: BNK and SCH fail only on their open rows (BNK ir, slack and electrical; SCH slack, clocks and electrical), with mutants passing by the top bench alone at both. The top's (top-flow-15, e13ba3c) fails on crossings and routing, as its recorded sign-off did, and on its open rows (ir, slack, clocks, electrical, levels), with 24 checks passed.

## Targets and results

Figures come from the run named in each row; runs/ keeps the table of runs and their records.
The SRAMs have only a typical Liberty view, so every path through them, and power and drop, are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| main clock at SS, BNK | 943 ps, no negative slack at sign-off | at sign-off: setup -34.0 ps (112 endpoints, 1.20 ns in all, worst write-port inputs into their port registers), hold at FF -0.6 ps (2 endpoints, modes func and shift); -37.3 ps (117 endpoints) in bnk-flow-15 | bnk-flow-17 (`make signoff`, signed off at efb0f6b), as bnk-flow-16 (16cff30); bnk-flow-15 |
| main clock at SS, SCH | as above | at sign-off, on the round before the exchanges: setup -96.6 ps inside (260 endpoints, 10.95 ns in all, worst `u_alloc.slot_owner[46]` into `u_alloc.has_ptr[4]`) and -19.2 ps at the outputs (2 endpoints), hold at FF -1.4 ps (2 endpoints). On the current round (unfinished layout): -70.5 ps placed, -96.6 ps after the tree's repair -110.7 ps (TNS -37.9 ns) at the global route with hold met (+8.3 ps), and routed without its ECOs -187.8 ps (959 endpoints, 72.1 ns in all) with hold met in the flow's final report on extracted parasitics (sch-flow-26, runs/layout_21.rst); without wires 798.0 ps on the worst path against 788.3 ps before the exchanges | sch-flow-17 (1a72833, its ECOs at b85b6ed and a5711c8); sch-flow-26 (e0a011e) |
| main clock at SS, top | as above | at sign-off: setup -92.3 ps (411 endpoints, 16.64 ns in all, worst `hdr_in_data[245]` into `u_hdr_west.out_data[245]` through three hold delay cells; the `dsc_ready` lanes to -87.0 ps), hold at FF -23.6 ps (584 endpoints, 6.38 ns, worst `u_bnk2/rd_data[157]` into an egress register) and at SS -18.4 ps (6 scan paths); -83.4 ps and -27.4 ps (5 endpoints) in top-flow-15, where of the 116.7 ps between the `dsc_ready` reference register and a lane register at SS 100.8 ps was derating on their shared clock path | top-flow-16 (c8b34d3 from top-flow-15's placement at 2e7f3a1); top-flow-15 (2e7f3a1, routed at e13ba3c) |
| global route overflow | none left to detailed routing | BNK 0; SCH 0 at sign-off, and 0 on the current round after 12 extra rounds (sch-flow-26; sch-flow-25, with the write registers at half density, kept 2,783 overflowed edges at the north-east corner); top 0 | bnk-flow-19, sch-flow-17, top-flow-16; sch-flow-26, sch-flow-25 |
| port-register skew, clock slew | sign-off's bars | BNK passes (50.2 ps and 2 over in bnk-flow-14); SCH 76.9 ps at SS against 47.15 ps (19 of 4,164 over, worst `g_slot[3].u_write.wr_link[6]`), and 10 clock pins up to 79.3 ps of slew at TT against 60 ps (176.9 ps and 306 over in sch-flow-15); top passes, with the clock wires estimated from extraction (59.6 ps and 325 of 3,426 over in top-flow-15, whose egress data registers came up to 59.6 ps early behind the trunk to the north strip, whose wires the tree's estimate gave twice their extracted capacitance) | bnk-flow-15, sch-flow-17, top-flow-16; top-flow-15 |
| static IR, partitions | 0.5% per partition | BNK 0.60% on VDD, 0.59% on VSS (4.2 mV at a free-list register file); SCH passes | bnk-flow-17, as bnk-flow-16; sch-flow-17 |
| static IR, top | 2.5%, bumps every 40 um per rail | 4.91% on VDD (34.4 mV at the clock's buffers at the south edge under SCH), 4.86% on VSS (34 mV at the one node at SCH's centre where the analysis puts all of SCH's current; 4.50% and 4.86% in top-flow-15); the drop at the partitions' supply pins is not measured | top-flow-16 |
| DRC, LVS, antennas | clean | BNK clean, LVS passes (0 route violations again in bnk-flow-18); on the current round sch-flow-26 left 102 route violations after 11 passes, with no antenna violation, and has no ECO (99 in sch-flow-22); SCH clean, LVS passes, after its ECO's route again (378 violations, 35 DRC hits and 27 shorts in sch-flow-15); top: routing passes at sign-off (detailed routing left 2 M5 spacing violations between the clock's double-spacing wire and the ingress pins beside the clock pin, which the sign-off holds to the LEF's spacing; 2 at partition pins in top-flow-15), LVS passes with both partitions merged, DRC clean (418 of the die's 2,090 windows; 4 routing violations, 2 shorts and 11 DRC hits in top-flow-13b); no antenna rules in the kit | bnk-flow-15, sch-flow-17, top-flow-16; sch-flow-26 |
| sustained run, original cells | 3,000 per 1000 cycles, on the workload of the specification (Sustained run) | 3,000 in the project's workload (ports idle at fixed, staggered phases, packets of 1 to 8 cells, every fourth packet of each port mirrored); the forms below miss | `signoff --only bench`, test=workload (e830372) |
| sustained run, conflict truncations | 0 | 0 | as above |
| sustained run, copy cells missing | 0 | 0 on seeds 1 to 9 (7, 1, 8 and 6 on seeds 4, 6, 7 and 8 before the credit change) | `make workload-seeds` (1a72833; before at ddb11b0) |
| sustained run in forms (a) to (f) (specification, Sustained run) | every original cell written, no packet dropped, no conflict truncation, no copy cell missing, every copy started | fails: 45 of 2,304 runs miss. (a), (d) and (e) meet every goal, and so does (c) read oldest first. (b) misses on 27 of 192 runs with 25 copies truncated on a conflict, 415 copy cells missing and 3 copies not started, (c) read at random on 3 of 512 and banks in turn on 12 of 512, with 2 original packets dropped, 7 originals truncated and 14 conflict truncations in all, and (f) on 3 of 256 with 3 conflict truncations and 33 copy cells missing. SCH's test=displaced, test=relabel and test=landing pass, the latter two on seeds 1 to 16 | `make sustained-forms`, `make sch-directed` (208f04a) |
| header bus stages | exactly 6 | 6 in the bench, and 6 on every bit of the netlists | as above; `make check-header-stages` |
| egress read latency | at most 7 cycles | 5 | as above |
| bench runs | all pass | 12 of 12, and the gate simulation from random starts on both partitions' netlists | as above; gatesim at sign-off of bnk-flow-15 and sch-flow-17 |
| mutants | 26 of 30 and 14 of 20 caught | SCH with its own bench beside the top bench 27 of 30 and 19 of 20 (`u_alloc`'s mover against a copy that another chain's fixed-place exchange needs, slot (3, 0), survives); the top passes both bars on the same round; BNK passes at `--release` (517bff0); SCH by the top bench alone (`--release`) is not run on the current round (26 of 30 at 1652bdd) | `signoff run --only bench,mutants` at SCH (83e7783's tests) and at the top (208f04a); `--release` at BNK (517bff0) |
| coverage, lines and branches | 90% each, in CI from RTL freeze | BNK 100% and 100%, SCH 100% and 100%, top 99.8% and 99.4% | `signoff --only coverage` (6e2daa8) |
| cells, BNK | about 26,000 (estimate, as revised after the first synthesis) | 26,710 synthesized (sign-off's count); 37,070 after the tree with 3,637 hold buffers (9.8%) | bnk-flow-17, as bnk-flow-15 and bnk-flow-16 |
| cells, SCH | about 45,000 (estimate, as revised) | 45,391 synthesized and 54,621 after the tree with 2,136 hold buffers (3.9%) at sign-off; the current round 46,246 synthesized, with 2,157 hold buffers after the tree | sch-flow-17; sch-flow-26 |
| cells, top's own | about 32,000 own (estimate, as revised; ceiling 64,000) | 30,964 synthesized (sign-off's count), within the ceiling; 53,485 after the tree with 3,595 hold buffers (54,197 and 3,294 in top-flow-15, 57,995 and 8,095 in top-flow-14) | top-flow-16 |
| outlines | rectangular, 52% utilization | BNK 51.92%, SCH 51.12% by `make check-utilization` on the floorplan databases; 56.00% and 59.23% routed | bnk-flow-10, sch-flow-15 |
| top channels and strips | at most 12 um | channel 11.856 um, strips 10.368 to 11.904 um | `make check-channels` on top-flow-13 |
| routing layers | partitions M1 to M6, top to M7 | as set in the flows; sign-off's routing check passed at BNK | bnk-route-1 |
| SLVT share | at most 32% of cells | BNK 15.8% (5,856 of 37,070) and SCH 21.4% (11,712 of 54,784) after their threshold voltage ECOs, by the ECO's own count; by `make check-vt-mix` BNK 11.7% and SCH 15.4% (routed), top 11.9%, whole design 12.5% | bnk-flow-15, sch-flow-17 (ECO log); `make check-vt-mix` on bnk-flow-11, sch-flow-15, top-flow-13b |
| scan chains | 24, every one flushes | BNK's 4 chains flush on the delivered bnk-flow-17 netlist (1,600 and 3 x 1,601 flops, all 6,403 scan flops on chains), and the check rejects a copy with one SI left open; SCH's and the top's are not run on their delivered databases, whose chains the reorder after each tree, the hold repair and the ECOs changed (all 24 flushed on the older bnk-flow-10, sch-flow-15 and top-flow-11) | `scripts/scan_shift.py --level imc_bnk` on bnk-flow-17 (d868145), as on bnk-flow-16; `make scan-shift` on bnk-flow-10, sch-flow-15, top-flow-11 |
| no control output unknown after reset | every reset | passes after power-on, a clk reset and a reg_clk reset | `make reset-x` |
| flat timing, every mode and corner | clean | fails: setup at SS -106.9 ps into `u_bnk3`'s `wr0_*` inputs from SCH's `b3_*` outputs, now over buffered nets (-462.2 ps over single wires in flat-17); hold at FF -27.4 ps at `dsc_ready` (func) and -20.7 ps (shift), with the partitions' own -2.0 ps (BNK) and -1.4 ps (SCH); mode shift at SS passes; every net annotated; partition mean arrivals 695.6 to 702.9 ps against the top's 691.0 ps | flat-18 on top-flow-15, bnk-flow-15, sch-flow-17 (e13ba3c) |
| budget record | both versions | fails: 12 of the 24 port groups use more than their revised budget (runs/budget_table.rst), BNK `fp_valid`, `fp_addr`, `fp_level` and `crd_return` out 610 ps of 470 (`u_bnk0`), `fp_req` in 310 of 290 (`u_bnk0`), `wr1_*` in 553 of 550 (`u_bnk3`), SCH `b0_*` in 383 of 290, `b1_*` in 238 of 190 and out 574 of 550, `b2_*` in 231 of 200 and out 635 of 550, `b3_*` in 323 of 320 and out 758 of 550, `evt_*` out 278 of 120, `rb_*` in 558 of 430; the revised header pair (340 ps in, 540 ps out) leaves two abutted BNK halves 950 ps inside against 915 ps, which the header rule rejects | flat-18 (`make budget-record`) |
| sign-off | SIGNOFF PASS at every level | not signed off. BNK reads OPEN with 26 checks passed (routing, DRC, LVS, parasitics, equivalence, gatesim, mutants, coverage and the record among them) and slack, ir and electrical open; bnk-flow-18 reads the same. SCH reads OPEN with 24 checks passed (routing, DRC, LVS, ir and gatesim among them) and slack, clocks and electrical open, on the round before the exchanges. The top reads OPEN with 26 checks passed (DRC, LVS, routing, clocks, crossings, parasitics, equivalence, gatesim, mutants and faults among them) and slack, ir, electrical and levels open (FAIL with 23 passed in top-flow-15). SCH's and the top's sign-offs are older than the constraints of 16cff30, so `scan_en` in mode shift at the 10 ns shift period is not timed at SCH or the top, and the top's crossing check has not run on the current `read_data` and `rb_rdata` exceptions; BNK's sign-off times `scan_en` in mode shift with setup met. With `--release` BNK (26 passed) and SCH (25 passed) fail only on their open rows; figures in runs/signoff.csv | BNK bnk-flow-17 (efb0f6b), bnk-flow-18 (7e46e63); SCH sch-flow-17 (a5711c8); top top-flow-16 (9de9ff9); `--release` at 517bff0 |

## What is open

- BNK timing (bnk-flow-17, as bnk-flow-16): setup misses by 34.0 ps on 112 endpoints, led by the write-port inputs into their port registers, whose stems carry two hold delay cells (262 ps at SS in bnk-flow-15) for the clock spread against the register that the input budget counts from; hold misses by 0.6 ps on 2 endpoints at FF. 103 pins break the slew limit (0.510 ns), led by the scan-enable pins of bank 3's staging-entry clock gates; mode shift times `scan_en` now and meets setup on it. The threshold voltage ECO adds no cell, the route-again ECO lost 145 ps on this block, and a repair with new cells routed incrementally stopped in its first detailed pass with DRT-1231 on a kept flop's pin, also without any repair (runs/top_flow_14.rst).
- BNK static drop 0.60% on VDD and 0.59% on VSS (bnk-flow-15): the worst nodes are now the free lists' register files (0.73% at the memory clock buffers in bnk-flow-14). BNK's gate simulation from random register values passes since the bench and checks wait for a reset that every partition has taken (runs/routed_eco_vt.rst).
- SCH timing (sch-flow-17): setup misses by 96.6 ps on 260 endpoints, led by `u_alloc.slot_owner` into `u_alloc.has_ptr`, logic depth that threshold voltages alone do not cover; its outputs miss by 19.2 ps on 2 endpoints and hold by 1.4 ps on 2 scan paths. Its route-again ECO reached -15.5 ps on unextracted nets and -140.0 ps after the route. Port registers spread 76.9 ps (19 over), 10 clock pins reach 79.3 ps of slew at TT (one pin at 60.005 ps in sch-flow-15; not yet traced), and 161 pins break the slew limit (0.552 ns).
- Top (top-flow-16, built from top-flow-15's placement with the clock wires estimated from its extraction): port-register skew and routing now pass at sign-off. Setup misses by 92.3 ps (411 endpoints), led by the header inputs from the west pin, whose stems carry three hold delay cells (420 ps at SS), and by the `dsc_ready` lanes (-87.0 ps); hold misses by 23.6 ps at FF on 584 endpoints, led by BNK's read data into the egress registers. The input ports count from the clock pin of a register near the mean arrival, and the timer removes no common path pessimism between that pin and the capturing register (100.8 ps of the 116.7 ps between them on the lanes at SS in top-flow-15), so hold repair loads the input stems with delay cells that then break setup. The tree stage estimated the top's own mean at 694.2 ps and it came out at 715.9 ps, so the partitions' registers (661.4 to 688.0 ps) run ahead of the top's and paths from them lose hold at FF (review row S3). The estimate from extraction (`CLOCK_WIRE_RC`) brought the trunk-fed egress gates from 20 to 53 ps early to within 30 ps; its record is runs/top_flow_16.rst. Detailed routing left 2 M5 spacing violations between the clock's double-spacing wire and the ingress pins beside the clock pin, which the sign-off does not hold to that rule; the pin script now keeps those tracks empty (not yet routed). Slew breaks the limit on 26 pins (0.3918 ns). Static drop reads 4.91% on VDD (34.4 mV at the clock's buffers at the south edge under SCH) and 4.86% on VSS (34 mV at the one node at SCH's centre where the analysis puts all of SCH's current); the drop at the partitions' supply pins is not measured.
- Flat timing (flat-18) misses setup on the outer write port into `u_bnk3` (-106.9 ps), where BNK's own write-port inputs already miss at its sign-off with two hold delay cells on each stem, and hold at `dsc_ready` as at the top. SCH's `b0_*` and `b3_*` pins at the north ends of its side edges (review row S4) are not built.
- BNK's memory clock lead is now set and measured at FF (55 ps, specification, Clock trees); its correction rounds still move away from the target, and bnk-flow-15 leaves it 14.5 to 65.8 ps at FF (50.8 ps mean; 53.9 ps in bnk-flow-14) against 15 ps of tolerance. BNK's flop insertion stays near 500 ps (512.5 ps mean in bnk-flow-15, 397.6 ps on one placement in bnk-flow-13) against about 300 ps, and its staging-entry gates drive nets across the block, since each entry's registers spread over it; gate copies for register groups moved the miss to the enables (runs/clock_trees.rst).
- SCH: the sustained run misses in forms (b), (c) and (f) at 208f04a (45 of 2,304 runs). In (b) and (f), with four copies running, all eight chains write for several rounds, ten of a BNK's twelve credits are away, and a continuing copy whose BNK has no second serving bank for the original ends early on a conflict, with no open slot or idle copy left to exchange with (specification, Staging credits). The round has no balance of writes between BNKs: an exchange of a starving copy with a continuing original in another BNK and a balance move were tried, moved the shortage onto originals or broke SCH's stranded-BNK test, and were not kept. Form (c) read at random or banks in turn loses 9 originals in 1,024 runs, most where two originals share a BNK at a low free level and only one can move in a round; an exchange at the fixed place that keeps an original out of another original's BNK lost more (40 of 1,024 runs), and was not kept. Without wires the round reads 798.0 ps on its worst path at SS, against 788.3 ps before the exchanges. Its layout is not finished. sch-flow-26 places at -70.5 ps (sch-flow-22 -113.4 ps), reads -96.6 ps after the tree's repair and -110.7 ps (TNS -37.9 ns) at its global route with no overflow and hold met, and -187.8 ps (TNS -72.1 ns) routed on extracted parasitics with hold met, 72 slew violations and 102 route violations, once the write registers of BNK 2's and BNK 3's four ports hold three times their width for global placement; at twice their width they filled 88% of the north-east corner's cell area and the global route did not converge (sch-flow-25). It has no ECO, views or sign-off. runs/sustained_allocation.rst and runs/layout_21.rst are the records.
- SCH: the sustained run writes every copy on seeds 1 to 60 since SCH's `crd_return` inputs have no edge register (review row P1). Their paths now run from the pins into the bank tables; they have not been reported apart, and sch-flow-17 reads -4.9 ps placed (worst `u_alloc.after[59]`) and -57.4 ps at its global route with critical nets on low-resistance layers (worst `g_slot[3].u_write.wr_link[31]`). SCH's port registers spread over 109 ps after its tree, led by the write ports' gated branches (+40.2 ps).
- Cell counts are above the plan's estimates at every level; the top's counters (88 of 32 bits) and SCH's eight 256-bit write ports drive them.
- Mutants at SCH on the new allocation round: by the top bench alone (`signoff run signoff/imc_sch.toml --release`, where SCH's own bench does not count) 26 of 30 (86.7%) and 18 of 20 in control logic are caught at 1652bdd, against 25 of 30 before, and with SCH's own bench (`tb/imc_sch_tb.sv`) beside it 27 of 30 and 18 of 20 (`signoff run signoff/imc_sch.toml --only bench,mutants`), where its test=ranks also catches the credit bit of slot (0, 1). The target at slot (3, 0) of slot (0, 0)'s idle-copy choice (`first[0]` in `idle_copy`) is now caught by test=stranded, where the continuing original of port 0, out of pointers in BNK 0 with the idle copy of port 2 in BNK 3 as its only target, must take that copy's pointer and go on. The other moves added to test=stranded and test=packet_format (the original of port 3 leaving BNK 3 and then BNK 1, a continuing original that leaves its BNK inside its packet, and the choice among quiet idle copies by the credits of their best banks) catch none of the drawn survivors, and were seen to fail on changes made by hand to the idle-copy choice and to the slot merit. The six survivors of that run are these.
  - The pairing of an idle copy in slot (1, 1) with one in slot (3, 0) (`u_alloc.relabel`, bit 0 of the test that slot (3, 1) holds the copy's original, inverted) blocks that one pair. It shows only while a copy beside its original in slot (1, 1) has the idle copy in slot (3, 0) as its first partner and slot (3, 1) holds no idle copy. In test=stranded that copy is paired with the idle copy in slot (0, 1) after the moves of port 3, and with the one in slot (3, 1) while slot (3, 0) holds a running copy, so no run reaches the state.
  - The reset term of port 1's take-data clock gate is equivalent at the top. The take-data register is read only in the round after a valid cell, which loads it, so what it holds after a reset reaches SCH's write ports only with their valid low.
  - `merit[30]` stuck at 1 in the compare of slot (2, 1) with slot (3, 1) is equivalent. Slot (2, 1) wins a tie, so the compare is merit[5] >= merit[7], and merit[5] with its lowest bit set is greater than merit[7] exactly then; the proof did not finish within its minute.
  - Bit 0 of the best credit of slot (0, 1) stuck at 1 turns no credit into one, since credit levels are thermometer codes (0, 1, 3 and 7). That happens only while BNK 0 has no serving bank beside the other slot's bank, and it matters only against a target of the same free level with one credit, which the top bench's runs do not reach, while SCH's bench, which holds credits back at the BNK side, does.
  - `rb_valid_q` inverted as the load condition of the session read-back loads the entry in every cycle but the access's own, so the value taken at the acknowledge was loaded one cycle early, from the address held since the access was sampled. The table changes only by that access's own write, which neither cycle sees, and the top takes the read-back only at the acknowledge, so it is equivalent at the top (SCH's `rb_rdata` pin differs between accesses).
  - `kind[0]` inverted in the reach of slot (0, 0) into slot (0, 1) changes only a move of the chain in slot (0, 0) into slot (0, 1) in a round in which an original holds slot (0, 1) and writes its last cell there. Slot (0, 1) holds the copy of port 2 from reset, and no run makes such a move.
  Runs of the sustained workload in forms (a) and (c) with oldest-first reads on seeds 1 to 32 with its goals enforced (`+goals=enforce`, which also bounds the copies that start in their original's BNK to one in twenty) catch none of the drawn mutants.
- Mutant survivors at the top: `u_alloc.slot_calm` stuck at 0 in the move choice and `u_pointer.rotate[1]` of a BNK stuck at 0 change only choices and refill timing, and the inverted `fill` compare of one pointer cache acts only on a push into a full cache, which the request count rules out.
- The planted fault of review finding R16 (clock gate closed during reset) is caught only through the egress read-data registers, which must read zero from E5 of a clk reset until the first read (interface, Egress). The gated registers in SCH reach no pin while their valid is low, so the reset term of their gates is not observed.
- The top's scan scripts and the shared ones now take their common procedures from `flow/scripts/scan_util.tcl` (the same netlists as before on every level's databases, compared byte for byte); they keep apart where the top's differ (synchronizer flops kept plain, chains by clock). `bnk_cts_post.tcl` keeps its own clock-arrival procedure beside `flow/scripts/clock_util.tcl`, and the top's clock scripts repeat three small procedures (`trunk_arrival` and `balance_arrival`, the tree walk of `report_tree_top` and `clock_branch`, and a gate's register walk in `clock_report.tcl` and `clock_balance.tcl`), which `duplicates` lists; they stay as top-flow-13 ran them until the top's tree stage is run again.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, clock gate, synchronizers, SRAM wrappers), `bnk/`, `sch/`, `top/` |
| `models/` | simulation models of the SRAMs, the register file and the clock gate cell |
| `tb/` | the top testbench and its reference model, SCH's own bench, the scan and reset benches |
| `model/` | Murphi models of the cell buffer's ownership and ordering rules (`make model`) |
| `constraints/` | SDC by level, with the mode chosen by `SIGNOFF_MODE` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `designs/`, `signoff/` | sign-off design descriptions and configurations; `*.limits.toml` are the specification's limits |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `doc/` | specification, interface, design review, models |
| `runs/` | the table of runs and the records of runs that decided something |
| `tests/cases/` | bad inputs that the project's checks must reject |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools it drives: Verilator, Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Icarus Verilog 13 for `make reset-x`, and, for `make model`, Debian's `rumur` and gcc.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it uses.
It runs `signoff run --only lock,design,bench,mutants,coverage` at every level, the BNK flow through global placement with its checks, `signoff run --early` at every level, and the floorplan check together with the bad inputs that it must reject.

The target checks measure what the sign-off does not.
Each reads the furthest database that a level's flow has written (`6_final`, `5_route`, `5_1_grt`, `4_cts` or `3_place`), which `CHECK_DB_imc_bnk`, `CHECK_DB_imc_sch` or `CHECK_DB_imc_top` can replace, and ends with the line `CHECK <name> PASS` or `CHECK <name> FAIL: <reason>`.
A check that cannot read its input fails.
Utilization is held to 62% (`UTILIZATION_LIMIT`), the upper bound of the floorplan check, because placement and repair add cells after the outlines are fixed at 52% (`UTILIZATION_TARGET`).
The two areas beside SCH are the top's logic regions, not channels, and the channel check only reports them.
The header check writes the netlists of the top and of BNK from their databases and links the top on the BNK netlist.

| target | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make bnk-place`, `make sch-place`, `make top-place` | a level's flow through placement, with its timing and congestion report |
| `make model` | builds and runs the Murphi models (outside CI) |
| `make bnk-cts`, `bnk-grt`, `bnk-route`, `bnk-final` (and `sch-`, `top-` alike) | the later stages, each from the database of the stage before, to GDS; `bnk-final` and `sch-final` run the timing ECO first, which `SCH_ECO=0` leaves out at SCH (as in sch-flow-15); `top-final` renames nets that share an instance's name and wires the abutted partition nets before the final report |
| `make bnk-eco`, `make sch-eco` | the timing ECO on the routed partition. At BNK it swaps threshold voltages alone and keeps every wire (`flow/scripts/eco_vt.tcl`): faster twins for setup, then slower twins where hold misses and setup allows. At SCH it first repairs on the extracted parasitics, moves port registers to a clock leaf nearer their mean and routes the block again (`eco_route.tcl`, `eco_reroute.tcl`), then swaps threshold voltages on the block routed again |
| `make bnk-views`, `make sch-views` | a routed partition's Liberty views, one corner a session, with its abstract, netlist and register clock latency, into `build/imc_top/views` |
| `make bnk-route-image`, `make sch-route-image` | the routed partition's layout picture into `doc/images` |
| `make top-bumps` | the top's supply feed points at the bump sites, into `signoff/imc_top_bumps.toml` (generated, committed) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level and the project's checks; BNK's and SCH's flows run side by side from BNK's floorplan, which fixes the pins that SCH's floorplan follows, and each partition's sign-off runs beside the next level's flow; longer than a working day, so each step is keyed on the content of the files that it reads and on the steps whose results it reads, and run again in the same checkout it skips every step that passed, or reached a verdict, with the same key; `SIGNOFF_STEPS` names a subset of steps to run; SCH's and the top's flows run with `RESUME=1`, with which a later stage whose database is newer than the one it starts from is not run again, so a stopped flow goes on from the stage it reached; outside CI, and its failures are the next work |
| `make checks` | the target checks below, each on the furthest stage that a level's flow has written |
| `make check-utilization` | utilization of BNK and SCH (standard cells and macros over the core, without tap, fill and decap cells), and the outline that these areas need at 52% |
| `make check-channels` | widths of the top's strips, of the channel between SCH and the BNK row and of the gaps in the row, against 12 um |
| `make check-vt-mix` | SLVT share of the standard cells at each level and over the whole design, against 32% |
| `make check-header-stages` | flops on every header bit from `hdr_in_*` to `hdr_out_*`, traced through the top's and the BNK's netlists, against exactly 6 |
| `make check-abutment` | nets between partition pins that the top leaves without a wire, whose pins must meet on one layer; since the top's final stages wire each abutted net (`flow/imc_top/abutment_wires.tcl`), it finds none on a finished top |
| `make checks-bad` | each target check on its bad input in `tests/cases/`, which it must reject |
| `make reset-x`, `make reset-x-bad` | the four-state reset simulation of the top in Icarus Verilog 13, and the planted faults that it must reject (outside CI) |
| `make workload-seeds` | `test=workload` of the top bench on seeds 1 to 9, two at a time and outside sign-off, with each seed's figures; fails when a seed misses a goal of the sustained run (`WORKLOAD_SEEDS`, `WORKLOAD_JOBS` and `WORKLOAD_OUT` narrow it, results in `build/workload_seeds`) |
| `make sustained-forms` | `test=sustained` of the top bench in six forms of the sustained run, 12,000 edges each with every copy a full copy: (a) one port idle at each edge, every packet of port 3 mirrored, egress reading the oldest taken chain first, (b) each port's idle edge at a random place in its group of four, every fourth packet of each port mirrored, (c) as (a) with every port idle at the same edge, (d) as (a) and (e) as (c) with every fourth packet over all ports mirrored, (e) reading in random order, and (f) as (a) with every fourth packet of each port mirrored. (d) and (e) run with the fourth packet counted in the order the packets start and in the order they are generated (`+count=start` or `+count=generated`). (b) and (c) run with egress reading the oldest chain first, in random order and banks in turn, since neither fixes an order, and (c) on seeds 1 to 512 in each, since its losses are rare; 2,304 runs in all, about 12 minutes at five jobs. The idle phases are drawn from the seed, and egress frees a chain's cells after its last read. Packets have 2 to 47 cells, or 1 to 8 in (a)'s second set. Form (f) stands for every fourth packet over all ports with staggered idle edges, because neither count of (d) runs four copies at once. Each run prints its figures and every original it lost (port, length and first-cell edge), and the totals of each form, read order and count order, among them the most copies in progress at once; fails when a run drops or truncates an original, truncates on a conflict, misses a copy cell or a copy start, or gives no verdict (`SUSTAINED_FORMS`, `SUSTAINED_A_SEEDS`, `SUSTAINED_A_LENGTHS`, `SUSTAINED_A_ORDERS` and the like for b to f, `SUSTAINED_D_COUNTS` and `SUSTAINED_E_COUNTS`, `SUSTAINED_JOBS`, `SUSTAINED_ARGS`, results in `build/sustained_forms`) |
| `make sch-directed` | SCH's own bench (`tb/imc_sch_tb.sv`) on the tests named in `SCH_DIRECTED_TESTS` (by default all eleven of its sign-off list), outside sign-off and CI, with results in `build/sch_directed`. Tests named in `SCH_DIRECTED_SEEDED` (test=relabel and test=landing) draw their timing from `+seed` and run on every seed of `SCH_DIRECTED_SEEDS` (1 to 16), the others once. Test=displaced sends a chain into a BNK that serves no copy ahead of its port's next mirrored packet, test=relabel leaves a continuing original without a bank in the round in which the only idle copies with pointers could change slots, test=landing lets a continuing original take the open slot of a port whose mirrored packet follows two rounds later, test=plain has a copy pick first out of two banks of which neither is spare, test=quiet keeps a quiet original without a pointer from the idle copy beside it, and test=order has an original pick before a copy in its BNK. Each checks through SCH's ports that its state was reached |
| `make scan-shift`, `make scan-shift-bad` | traces every scan chain in the latest stitched netlist of each level and shifts a pattern through it in Verilator, with the length and result of each chain. The bad target leaves one SI of a BNK chain open in a copy of the netlist, which must be rejected (outside CI, results in `build/scan`) |
| `make slack-imc_bnk-cts` (and `-place`, `-route`, `imc_sch`) | every endpoint's worst setup and hold slack at one stage, into `build/LEVEL/slack_STAGE.csv`; the global route stage writes its own table, and `scripts/slack_compare.py` sets two tables side by side |
| `make clock-wire-rc-imc_top` (and `imc_bnk`, `imc_sch`) | resistance and capacitance per micron of a routed level's clock nets by kind (trunk, riser, tree, leaf), from its sign-off extraction at SS; fails on a SPEF that lacks any of the database's clock nets |
| `make clock-rc-fit-imc_top` (and the partitions) | every register's clock arrival on the routed level estimated with each clock wire figure in `CLOCK_RC_CANDIDATES`, against the extracted arrival: the error of the mean and of each register's offset from it |
| `make flat-timing` | flat timing of the top with the partitions' final netlists and parasitics, modes func and shift at SS (setup) and FF (hold), two sessions at a time; reports in `build/flat_timing/` |
| `make flat-timing-bad` | a flat timing run without the parasitics of `u_bnk2`, which the check must reject |
| `make budget-record` | partition budgets against their use in the flat timing, into `runs/budget_table.rst` |
