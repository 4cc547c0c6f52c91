# CARNAC-IMC

CARNAC-IMC is the ingress mirror copier and shared cell buffer of one switch pipe.
Four ingress ports write 32-byte cells into a 4,096-cell buffer kept as linked cell chains, a mirrored packet is written twice as it arrives, and egress reads the cells back over four lanes.
It is built in ASAP7 at 1.06 GHz (943 ps) as four placements of one buffer partition (`imc_bnk`), one scheduler partition (`imc_sch`) and the top (`imc_top`), with 64 SRAM macros.

![Routed imc_top (top-flow-13)](doc/images/imc_top_route.png)

The design is not signed off.
RTL is frozen at commit e6c9b03; later RTL changes need a reason from a report, a review row or a failing test.
The partitions' outlines are fixed at 52% of their cores: BNK 130.032 x 272.16 um, SCH 183.816 x 71.28 um, and the die 542.322 x 379.08 um (specification, Floorplan, Outlines).
BNK is routed clean at 130.032 um with its timing ECO and has run through the whole sign-off (SIGNOFF OPEN, run bnk-eco-10, recorded in runs/signoff.csv): DRC, LVS, equivalence and gatesim pass, and setup (-198.6 ps), hold (-29.0 ps), slew, port-register skew and static drop (0.80%) are open.
SCH is routed with 378 violations left at its ten-pass limit and has run through the whole sign-off (SIGNOFF FAIL, run sch-flow-15, recorded): static drop, equivalence and gatesim pass, and routing, DRC, LVS (27 shorts at the routing violations), setup (-244.6 ps), hold (-71.4 ps), port-register skew and slew fail.
The top is built on both partitions' routed views with the BNK row on the M6 grid and clock trunks to the north strip, routed to 4 violations with hold repaired after the tree, taken to GDS and run through the whole sign-off (run top-flow-13); the sign-off's DRC of the merged layout, 418 windows at about four a minute, did not end within the session, so the top's run has no verdict or record yet, and 22 of its checks had reported.
The whole design has been timed flat in both modes at SS and FF, and the partitions' budgets were revised once from it (runs/budget_record.rst, runs/routed_top_flat.rst).

## Targets and results

Figures come from the run named in each row; runs/ keeps the table of runs and their records.
The SRAMs have only a typical Liberty view, so every path through them, and power and drop, are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| main clock at SS, BNK | 943 ps, no negative slack at sign-off | signed off with the ECO: setup -198.6 ps (1,277 endpoints), hold at FF -29.0 ps (59 endpoints); without the ECO -243.8 ps and -33.9 ps; with the memory channels blocked, -93.1 ps and no overflow at the global route | bnk-eco-10 (0645a6c); bnk-flow-10; bnk-chan-1 (b89c0c4) |
| main clock at SS, SCH | as above | routed without the ECO: setup -215.7 ps inside (829 endpoints) and -244.6 ps at the outputs, hold at FF -71.4 ps (100 endpoints); -29.3 ps after the tree on placement parasitics | sch-flow-15 (6db1b30, routed at 1c196c4) |
| main clock at SS, top | as above | routed with hold repair after the tree: setup -189.9 ps (454 endpoints, `dsc_ready[1]` into a descriptor lane), hold at FF -93.1 ps (475 endpoints), output hold -90.9 ps on 1,531 of 1,820 egress outputs; from sign-off's slack check of an unfinished run | top-flow-13 (f799386; sign-off at 412aeb2, unfinished) |
| global route overflow | none left to detailed routing | BNK 742 (M5 597, M3 140), 0 with the channel blockages; SCH 0; top 0 | bnk-flow-10, bnk-chan-1, sch-flow-15, top-flow-11, top-flow-13 |
| port-register skew, clock slew | sign-off's bars | BNK 58.1 ps at SS against 47.15 ps (261 of 1,330 over), 21 clock pins up to 84.0 ps of slew at TT against 60 ps; SCH 176.9 ps (306 of 3,885 over, the registers of one write port's gate up to 464.7 ps against a mean of 287.8 ps); top 178.8 ps (2,787 of 3,428 over, the egress registers 180 ps before the mean) | bnk-eco-10, sch-flow-15, top-flow-13 |
| static IR, partitions | 0.5% per partition | BNK 0.80% on VDD, 0.69% on VSS (5.61 mV at a memory clock buffer); SCH within 0.5% | bnk-eco-10; sch-flow-15 |
| static IR, top | 2.5%, bumps every 40 um per rail | not measured: the top's sign-off did not reach its drop analysis; feed points written (`signoff/imc_top_bumps.toml`) | top-flow-13 |
| DRC, LVS, antennas | clean | BNK: DRC and LVS passed; SCH: 378 routing violations, 35 DRC hits and 27 shorts where detailed routing stopped at its pass limit; top: 4 M6 spacing violations at header pins beside the BNKs' supply straps, 2 LVS shorts, DRC not finished; no antenna rules in the kit | bnk-eco-10, sch-flow-15, top-flow-13 |
| sustained run, original cells | 3,000 per 1000 cycles | 3,000 | `signoff --only bench`, test=workload (e830372) |
| sustained run, conflict truncations | 0 | 0 | as above |
| header bus stages | exactly 6 | 6 in the bench, and 6 on every bit of the netlists | as above; `make check-header-stages` |
| egress read latency | at most 7 cycles | 5 | as above |
| bench runs | all pass | 12 of 12, and from random starts on the BNK netlists | as above; gatesim in a scratch run after e6c9b03 |
| mutants | 26 of 30 and 14 of 20 caught | BNK and top pass (e830372); SCH 28 of 30 with its own bench, passed | `signoff --only mutants` (e830372; SCH at 6dbf240) |
| coverage, lines and branches | 90% each, in CI from RTL freeze | BNK 100% and 100%, SCH 100% and 100%, top 99.8% and 99.4% | `signoff --only coverage` (6e2daa8) |
| cells, BNK | about 22,000 (estimate) | 25,587 synthesized; 37,824 routed with the clock tree and repair | bnk-flow-10 |
| cells, SCH | about 22,000 (estimate) | 45,102 synthesized; 54,676 routed | sch-flow-15 |
| cells, top's own | about 10,000 (estimate) | 30,014 without buffers and ties, against sign-off's bar of 30,000 | top-route-13 |
| outlines | rectangular, 52% utilization | BNK 51.92%, SCH 51.12% by `make check-utilization` on the floorplan databases; 56.00% and 59.23% routed | bnk-flow-10, sch-flow-15 |
| top channels and strips | at most 12 um | channel 11.856 um, strips 10.368 to 11.904 um | `make check-channels` on top-flow-13 |
| routing layers | partitions M1 to M6, top to M7 | as set in the flows; sign-off's routing check passed at BNK | bnk-route-1 |
| SLVT share | at most 32% of cells | BNK 9.9% (with the ECO) and SCH 15.4% (routed), top 11.9%, whole design 11.4% | `make check-vt-mix` on bnk-eco-10, sch-flow-15, top-flow-13 |
| scan chains | 24, every one flushes | 4 in BNK and 4 in SCH on their routed netlists, and at the top its own 4 with the 20 partition chains passed through: all flush at their traced lengths | `make scan-shift` on bnk-flow-10, sch-flow-15, top-flow-11 |
| no control output unknown after reset | every reset | passes after power-on, a clk reset and a reg_clk reset | `make reset-x` |
| flat timing, every mode and corner | clean | fails: setup at SS -345.6 ps (-335.4 ps in flat-13) into `u_bnk3` from SCH's `b3_*` outputs, -198.6 to -207.7 ps inside the BNK copies; hold at FF -93.1 ps (-117.3 ps); in mode shift one unconstrained endpoint (`u_reset.partition_rst_n`); flat-14 also reads 146 trunk nets as partly annotated | flat-14 on top-flow-13, flat-13 on top-route-13 (`make flat-timing`, 86a56b1) |
| budget record | both versions | initial and revised budgets of every BNK and SCH port group (runs/budget_table.rst); the write ports of `u_bnk1` to `u_bnk3` and BNK `rst_n` keep their initial budgets, since their flat paths miss | flat-13 (`make budget-record`) |
| sign-off | SIGNOFF PASS at every level | BNK OPEN: 23 checks passed (DRC, LVS, equivalence, gatesim, mutants, coverage among them), slack, clocks, electrical and ir open; SCH FAIL: 19 passed (ir, equivalence, gatesim among them), routing, DRC, LVS, slack, clocks and electrical fail; top unfinished: 13 passed (design, placement, grid, electrical, bench, mutants, coverage, sdc and macros among them), size, parasitics, slack, routing, clocks and LVS failed, and DRC, drop, equivalence, gatesim, structure and crossings had not reported when the run was stopped; figures in runs/signoff.csv | bnk-eco-10, sch-flow-15, top-flow-13 (all `--record`) |

## What is open

- BNK timing: the signed-off block misses setup (-198.6 ps, bnk-eco-10) on the read paths from the memories' select registers, which detour through the congested mouths of the memory channels. Soft blockages over the channels at global placement (`flow/scripts/bnk_place_pre.tcl`) took the global route from 742 overflowed edges to 0 and setup there from -180.9 to -93.1 ps (bnk-chan-1, runs/bnk_channel_blockages.rst), but moved the miss to the memories' write data and the clock gate enables and spread the memory clock lead; BNK has not been built through with them.
- BNK static drop (0.80%): the worst node is a memory clock buffer at the foot of the south row's middle channel.
- SCH: 378 routing violations left at the ten-pass limit of detailed routing, with 35 DRC hits and 27 shorts there. The ECO's repair on the extracted block reached -89.9 ps and hold +10.0 ps (`5_4_eco.odb` of sch-eco-16), and its route again did not fit in the session; further passes on the routed block passed DRT-1231 by routing that net afresh and then ran out of memory beside other runs.
- Top: top-flow-13 keeps 4 routing violations, M6 spacing between header pins on the BNK row's outer edges and the BNKs' own supply straps beside them (the BNK pin placement has to keep clear of the straps). Its placement leads with the fan-out of `u_reset.core_rst_n` (-91.6 ps), and the top's own cells stand above sign-off's bar of 30,000 (30,014 in top-route-13).
- Flat timing misses setup on the outer write port into `u_bnk3` (-335.4 ps) and hold at FF (-117.3 ps), and in mode shift `u_reset.partition_rst_n` has no constraint; the revised budgets hold for the partitions' next build.
- Sign-off's parasitics check takes the 1,155 header nets between abutted BNK copies, which have no wire at the top, as open. That item stays open as a tool limit in signoff/pending, and `make check-abutment` stands in: it shows that each such net's pins meet on one layer in the routed top.
- The memory clock branches of BNK miss their 60 ps lead by up to 30.9 ps, and each correction round moves away from the target.
- Review row P2: the outcome of a stale or double free that meets a hand-out of the same cell is measured and recorded as open in the interface; the specification must set it.
- SCH: the sustained run writes every copy on its standard seed; on seeds 4, 6, 7 and 8 it still loses one or two copies (review row P1).
- Cell counts are above the plan's estimates at every level; the top's counters (88 of 32 bits) and SCH's eight 256-bit write ports drive them.
- Mutants at SCH: 28 of 30 are caught with SCH's own bench (`tb/imc_sch_tb.sv`), which drives the BNK side and the descriptor lanes and checks slot choice, credit use and the write ports; the top bench alone catches 23, and sign-off counts only the top bench at a release. The two survivors are the reset term of a take-data clock gate, whose registers reach a pin only with a valid write, and a slot merit compare that is equivalent in every reachable state, since a best bank's credit code is one of 000, 001, 011 and 111.
- Mutant survivors at the top: `u_alloc.slot_calm` stuck at 0 in the move choice and `u_pointer.rotate[1]` of a BNK stuck at 0 change only choices and refill timing, and the inverted `fill` compare of one pointer cache acts only on a push into a full cache, which the request count rules out.
- The planted fault of review finding R16 (clock gate closed during reset) is caught only through the egress read-data registers, which the bench requires to read zero from E5 of a clk reset until the first read; the interface does not state that value yet. The gated registers in SCH reach no pin while their valid is low, so the reset term of their gates is not observed.
- The top's scan scripts (`flow/imc_top/scan_swap.tcl`, `scan_stitch.tcl`) duplicate the shared ones for its asynchronous-reset flops, `bnk_cts_post.tcl` keeps its own clock-arrival procedure beside `flow/scripts/clock_util.tcl`, and the top's clock scripts repeat three small procedures (`trunk_arrival` and `balance_arrival`, the tree walk of `report_tree_top` and `clock_branch`, and a gate's register walk in `clock_report.tcl` and `clock_balance.tcl`), which `duplicates` lists; they stay as top-flow-13 ran them until the top's tree stage is run again.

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
| `make checks` | the target checks below, each on the furthest stage that a level's flow has written |
| `make check-utilization` | utilization of BNK and SCH (standard cells and macros over the core, without tap, fill and decap cells), and the outline that these areas need at 52% |
| `make check-channels` | widths of the top's strips, of the channel between SCH and the BNK row and of the gaps in the row, against 12 um |
| `make check-vt-mix` | SLVT share of the standard cells at each level and over the whole design, against 32% |
| `make check-header-stages` | flops on every header bit from `hdr_in_*` to `hdr_out_*`, traced through the top's and the BNK's netlists, against exactly 6 |
| `make check-abutment` | nets between partition pins that the top leaves without a wire, whose pins must meet on one layer (sign-off's parasitics check takes them as open) |
| `make checks-bad` | each target check on its bad input in `tests/cases/`, which it must reject |
| `make reset-x`, `make reset-x-bad` | the four-state reset simulation of the top in Icarus Verilog 13, and the planted faults that it must reject (outside CI) |
| `make scan-shift`, `make scan-shift-bad` | traces every scan chain in the latest stitched netlist of each level and shifts a pattern through it in Verilator, with the length and result of each chain. The bad target leaves one SI of a BNK chain open in a copy of the netlist, which must be rejected (outside CI, results in `build/scan`) |
| `make flat-timing` | flat timing of the top with the partitions' final netlists and parasitics, modes func and shift at SS (setup) and FF (hold), two sessions at a time; reports in `build/flat_timing/` |
| `make flat-timing-bad` | a flat timing run without the parasitics of `u_bnk2`, which the check must reject |
| `make budget-record` | partition budgets against their use in the flat timing, into `runs/budget_table.rst` |
