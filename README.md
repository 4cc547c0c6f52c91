# CARNAC-IMC

CARNAC-IMC is the ingress mirror copier and shared cell buffer of one switch pipe.
Four ingress ports write 32-byte cells into a 4,096-cell buffer kept as linked cell chains, a mirrored packet is written twice as it arrives, and egress reads the cells back over four lanes.
It is built in ASAP7 at 1.06 GHz (943 ps) as four placements of one buffer partition (`imc_bnk`), one scheduler partition (`imc_sch`) and the top (`imc_top`), with 64 SRAM macros.

![Placed imc_top](doc/images/imc_top_place.png)

The design is not signed off.
RTL is frozen at commit e6c9b03; later RTL changes need a reason from a report, a review row or a failing test.
The partitions' outlines are fixed at 52% of their cores: BNK 130.032 x 272.16 um, SCH 183.816 x 71.28 um, and the die 542.322 x 376.92 um (specification, Floorplan, Outlines).
BNK is routed clean at 130.032 um and has run through the whole sign-off (SIGNOFF OPEN, run bnk-flow-10, recorded in runs/signoff.csv): DRC, LVS, equivalence and gatesim pass, and setup (-243.8 ps), hold (-33.9 ps), slew, port-register skew and static drop (0.80%) are open; after the timing ECO and the route again the flow's final report reads setup -198.6 ps and hold -29.6 ps (bnk-eco-10), which is not yet signed off.
SCH is routed with 378 violations left at its ten-pass limit and has run through the whole sign-off (SIGNOFF FAIL, run sch-flow-15, recorded): static drop, equivalence and gatesim pass, and routing, DRC, LVS (27 shorts at the routing violations), setup (-244.6 ps), hold (-71.4 ps), port-register skew and slew fail.
The top is placed, has its clock tree with the project's clock-gate balancing and a global route free of overflow on both partitions' routed views (top-flow-11), and pin access passes on the abutted row (top-trial-10); its gated egress branches and the registers north of the BNK row stay late, so hold repair is still left out, and its detailed routing, sign-off and the flat timing are open (runs/grid_corners_gates.rst).

## Targets and results

Figures come from the run named in each row; runs/ keeps the table of runs and their records.
The SRAMs have only a typical Liberty view, so every path through them, and power and drop, are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| main clock at SS, BNK | 943 ps, no negative slack at sign-off | routed at 130.032 um without the ECO: setup -243.8 ps (1,311 endpoints), hold at FF -33.9 ps (455 endpoints); after the ECO and the route again, -198.6 ps and hold -29.6 ps in the flow's final report, not signed off; at 130 um the ECO gave -149.8 ps | bnk-flow-10 (6db1b30); bnk-eco-10; bnk-eco-8 (37fbc8f) |
| main clock at SS, SCH | as above | routed without the ECO: setup -215.7 ps inside (829 endpoints) and -244.6 ps at the outputs, hold at FF -71.4 ps (100 endpoints); -29.3 ps after the tree on placement parasitics | sch-flow-15 (6db1b30, routed at 1c196c4) |
| main clock at SS, top | as above | on the partitions' routed views: -11.2 ps at placement; after the tree with the clock-gate balancing, without hold repair, on the global route's parasitics -483.1 ps setup from `scan_en` and -233.3 ps from `scan_in` in the clk group, inputs that sign-off's modes hold constant or time at the shift clock, and -155.2 ps hold at FF (-387.1 ps before the balancing) | top-flow-11 (1c196c4); top-place-9 |
| global route overflow | none left to detailed routing | BNK 742 (M5 597, M3 140); SCH 0; top 0 | bnk-flow-10, sch-flow-15, top-flow-11 |
| port-register skew, clock slew | sign-off's bars | BNK 64.2 ps at SS against 47.15 ps (313 of 1,330 over), 9 clock pins up to 83.5 ps of slew at TT against 60 ps; SCH 176.9 ps (306 of 3,885 over, the registers of one write port's gate up to 464.7 ps against a mean of 287.8 ps) | bnk-flow-10, sch-flow-15 |
| static IR, partitions | 0.5% per partition | BNK 0.80% on VDD, 0.70% on VSS (5.57 mV at a memory clock buffer; 1.18% before the free-list register files got their own grid); SCH within 0.5% | bnk-flow-10 (bnk-eco-8 before); sch-flow-15 |
| static IR, top | 2.5%, bumps every 40 um per rail | feed points written (`signoff/imc_top_bumps.toml`); not run | |
| DRC, LVS, antennas | clean | BNK: DRC and LVS passed; SCH: 378 routing violations, 35 DRC hits and 27 shorts where detailed routing stopped at its pass limit; no antenna rules in the kit | bnk-flow-10, sch-flow-15 |
| sustained run, original cells | 3,000 per 1000 cycles | 3,000 | `signoff --only bench`, test=workload (e830372) |
| sustained run, conflict truncations | 0 | 0 | as above |
| header bus stages | exactly 6 | 6 in the bench, and 6 on every bit of the netlists | as above; `make check-header-stages` |
| egress read latency | at most 7 cycles | 5 | as above |
| bench runs | all pass | 12 of 12, and from random starts on the BNK netlists | as above; gatesim in a scratch run after e6c9b03 |
| mutants | 26 of 30 and 14 of 20 caught | BNK and top pass (e830372); SCH 28 of 30 with its own bench, passed | `signoff --only mutants` (e830372; SCH at 6dbf240) |
| coverage, lines and branches | 90% each, in CI from RTL freeze | BNK 100% and 100%, SCH 100% and 100%, top 99.8% and 99.4% | `signoff --only coverage` (6e2daa8) |
| cells, BNK | about 22,000 (estimate) | 25,587 synthesized; 37,824 routed with the clock tree and repair | bnk-flow-10 |
| cells, SCH | about 22,000 (estimate) | 45,102 synthesized; 54,676 routed | sch-flow-15 |
| cells, top's own | about 10,000 (estimate) | 38,048 with the tree | top-flow-11 |
| outlines | rectangular, 52% utilization | BNK 51.92%, SCH 51.12% by `make check-utilization` on the floorplan databases; 56.00% and 59.23% routed | bnk-flow-10, sch-flow-15 |
| top channels and strips | at most 12 um | channel 9.70 um, strips 10.37 to 11.95 um | `make check-channels` on top-place-6 |
| routing layers | partitions M1 to M6, top to M7 | as set in the flows; sign-off's routing check passed at BNK | bnk-route-1 |
| SLVT share | at most 32% of cells | BNK 9.5% and SCH 15.4% (routed), top 16.0% (with the tree), whole design 11.8% | `make check-vt-mix` on bnk-flow-10, sch-flow-15, top-flow-11 |
| scan chains | 24, every one flushes | 4 in BNK and 4 in SCH on their routed netlists, and at the top its own 4 with the 20 partition chains passed through: all flush at their traced lengths | `make scan-shift` on bnk-flow-10, sch-flow-15, top-flow-11 |
| no control output unknown after reset | every reset | passes after power-on, a clk reset and a reg_clk reset | `make reset-x` |
| sign-off | SIGNOFF PASS at every level | BNK OPEN: 23 checks passed (DRC, LVS, equivalence, gatesim, mutants, coverage among them), slack, clocks, electrical and ir open; SCH FAIL: 19 passed (ir, equivalence, gatesim among them), routing, DRC, LVS, slack, clocks and electrical fail, structure passes since (`--only structure`); figures in runs/signoff.csv; the top not run | bnk-flow-10 (`--record`), sch-flow-15 (`--record`) |

## What is open

- BNK timing: the routed block misses setup on the read paths from the memories' select registers, which detour through the congested mouths of the memory channels (global route overflow 742, M5 and M3, bnk-flow-10). The timing ECO's repair on the extracted block reached +1.2 ps on its own figures, and the route again took it to -198.6 ps (bnk-eco-10, flow's final report, not signed off), as at 130 um (bnk-eco-8), so the placement and the channels still have to relieve the congestion (runs/grid_corners_gates.rst).
- BNK static drop (0.80%): the worst node is now a memory clock buffer at the foot of the south row's middle channel; the free-list register files' own grid took them off the top of the list.
- SCH: 378 routing violations left at the ten-pass limit of detailed routing, where the ingress group begins on the south edge and on the west edge, with 35 DRC hits and 27 shorts there; further passes on the routed block stopped on a pin without access point (DRT-1231). Its setup (-244.6 ps), hold (-71.4 ps) and port-register skew (176.9 ps) wait for the ECO and for a tree that balances the write ports' gates.
- Top: the tree builder takes the 48 clock gates for macros; `clock_balance.tcl` brings all but the egress gates to the ungated mean, but the egress gates and the registers north of the BNK row are reached only across a BNK or round the row, and hold repair still runs out of buffers, so it is left out. They need a clock trunk of their own up a side strip. Detailed routing (pin access passes on the abutted row), GDS, sign-off, the flat timing and the budget record are open.
- The memory clock branches of BNK miss their 60 ps lead by up to 30.9 ps, and each correction round moves away from the target.
- Review row P2: the outcome of a stale or double free that meets a hand-out of the same cell is measured and recorded as open in the interface; the specification must set it.
- SCH: the sustained run writes every copy on its standard seed; on seeds 4, 6, 7 and 8 it still loses one or two copies (review row P1).
- Cell counts are above the plan's estimates at every level; the top's counters (88 of 32 bits) and SCH's eight 256-bit write ports drive them.
- Mutants at SCH: 28 of 30 are caught with SCH's own bench (`tb/imc_sch_tb.sv`), which drives the BNK side and the descriptor lanes and checks slot choice, credit use and the write ports; the top bench alone catches 23, and sign-off counts only the top bench at a release. The two survivors are the reset term of a take-data clock gate, whose registers reach a pin only with a valid write, and a slot merit compare that is equivalent in every reachable state, since a best bank's credit code is one of 000, 001, 011 and 111.
- Mutant survivors at the top: `u_alloc.slot_calm` stuck at 0 in the move choice and `u_pointer.rotate[1]` of a BNK stuck at 0 change only choices and refill timing, and the inverted `fill` compare of one pointer cache acts only on a push into a full cache, which the request count rules out.
- The planted fault of review finding R16 (clock gate closed during reset) is caught only through the egress read-data registers, which the bench requires to read zero from E5 of a clk reset until the first read; the interface does not state that value yet. The gated registers in SCH reach no pin while their valid is low, so the reset term of their gates is not observed.
- The top's scan scripts (`flow/imc_top/scan_swap.tcl`, `scan_stitch.tcl`) duplicate the shared ones for its asynchronous-reset flops, and `bnk_cts_post.tcl` keeps its own clock-arrival procedure beside `flow/scripts/clock_util.tcl`.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, clock gate, synchronizers, SRAM wrappers), `bnk/`, `sch/`, `top/` |
| `models/` | simulation models of the SRAMs, the register file and the clock gate cell |
| `tb/` | the top testbench and its reference model; `tb/pending` lists its known misses |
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
| `make bnk-cts`, `bnk-grt`, `bnk-route`, `bnk-final` (and `sch-`, `top-` alike) | the later stages, each from the database of the stage before, to GDS; `bnk-final` and `sch-final` run the timing ECO first, which `SCH_ECO=0` leaves out at SCH (as in sch-flow-15) |
| `make bnk-eco`, `make sch-eco` | the timing ECO on the routed partition: repair on its extracted parasitics, port registers moved to a clock leaf nearer their mean, and the block routed again (`flow/scripts/eco_route.tcl`, `eco_reroute.tcl`) |
| `make bnk-views`, `make sch-views` | a routed partition's Liberty views, one corner a session, with its abstract, netlist and register clock latency, into `build/imc_top/views` |
| `make bnk-route-image`, `make sch-route-image` | the routed partition's layout picture into `doc/images` |
| `make top-bumps` | the top's supply feed points at the bump sites, into `signoff/imc_top_bumps.toml` (generated, committed) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level and the project's checks; hours, outside CI, and its failures are the next work |
| `make checks` | the four target checks below, each on the furthest stage that a level's flow has written |
| `make check-utilization` | utilization of BNK and SCH (standard cells and macros over the core, without tap, fill and decap cells), and the outline that these areas need at 52% |
| `make check-channels` | widths of the top's strips, of the channel between SCH and the BNK row and of the gaps in the row, against 12 um |
| `make check-vt-mix` | SLVT share of the standard cells at each level and over the whole design, against 32% |
| `make check-header-stages` | flops on every header bit from `hdr_in_*` to `hdr_out_*`, traced through the top's and the BNK's netlists, against exactly 6 |
| `make checks-bad` | each target check on its bad input in `tests/cases/`, which it must reject |
| `make reset-x`, `make reset-x-bad` | the four-state reset simulation of the top in Icarus Verilog 13, and the planted faults that it must reject (outside CI) |
| `make scan-shift`, `make scan-shift-bad` | traces every scan chain in the latest stitched netlist of each level and shifts a pattern through it in Verilator, with the length and result of each chain. The bad target leaves one SI of a BNK chain open in a copy of the netlist, which must be rejected (outside CI, results in `build/scan`) |
| `make flat-timing` | flat timing of the top with the partitions' final netlists and parasitics, modes func and shift at SS (setup) and FF (hold), two sessions at a time; reports in `build/flat_timing/` |
| `make flat-timing-bad` | a flat timing run without the parasitics of `u_bnk2`, which the check must reject |
| `make budget-record` | partition budgets against their use in the flat timing, into `runs/budget_table.rst` |
