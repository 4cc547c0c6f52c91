# CARNAC-IMC

CARNAC-IMC is the ingress mirror copier and shared cell buffer of one switch pipe.
Four ingress ports write 32-byte cells into a 4,096-cell buffer kept as linked cell chains, a mirrored packet is written twice as it arrives, and egress reads the cells back over four lanes.
It is built in ASAP7 at 1.06 GHz (943 ps) as four placements of one buffer partition (`imc_bnk`), one scheduler partition (`imc_sch`) and the top (`imc_top`), with 64 SRAM macros.

![Placed imc_top](doc/images/imc_top_place.png)

The design is not signed off.
RTL is frozen at commit e6c9b03; later RTL changes need a reason from a report, a review row or a failing test.
The partitions' outlines are fixed at 52% of their cores: BNK 130.032 x 272.16 um (130 x 272.16 um in the runs of this README, before the width was set on the 0.432 um grid), SCH 183.816 x 71.28 um, and the die 542.322 x 376.92 um (specification, Floorplan, Outlines).
BNK is routed at 130 um, repaired by the ECO on its routed block and routed again, and has run through the whole sign-off (SIGNOFF FAIL, run bnk-eco-8, recorded in runs/signoff.csv): DRC, LVS, equivalence and gatesim pass, and setup (-149.8 ps), hold (-57.5 ps), slew, port-register skew and static drop miss.
SCH has its clock tree on the repaired placement and a global route; its detailed routing ran nine passes (3 hours at 10 threads) and was stopped at 2,573 violations, so SCH has no routed database yet (sch-route-14).
The top is placed, has its clock tree and a global route free of overflow, on the routed BNK views and on SCH views written from SCH's tree stage; its tree leaves the registers behind its 48 clock gates about 300 ps apart, so hold repair is left out at the top until that is solved (runs/routed_eco_top_tree.rst). Its detailed routing was stopped at 9,469 violations where the header bus had to bridge 32 nm gaps between BNK copies; BNK is now 130.032 um wide so that the row abuts on the tracks' grid, and the top waits for BNK at that width. Its sign-off and the flat timing are open.

## Targets and results

Figures come from the run named in each row; runs/ keeps the table of runs and their records.
The SRAMs have only a typical Liberty view, so every path through them, and power and drop, are estimates.

| target | specification | measured | run (commit) |
|---|---|---|---|
| main clock at SS, BNK | 943 ps, no negative slack at sign-off | routed at 130 um: setup -175.1 ps (745 endpoints), hold at FF -35.3 ps (243 endpoints); after the ECO and the route again, setup -149.8 ps and hold -56.7 ps in the flow's final report; -30.2 ps after the tree on placement parasitics | bnk-route-9 (a81962f), bnk-eco-8 (37fbc8f), bnk-flow-7 (f19b684) |
| main clock at SS, SCH | as above | -32.5 ps after the tree (placement parasitics), hold at FF +8.8 ps; -177.2 ps on the global route's parasitics, hold -11.3 ps; detailed routing stopped at 2,573 violations after nine passes | sch-cts-10 (6424d71) and its global route at a81962f; sch-route-14 |
| main clock at SS, top | as above | 0.0 ps at placement (worst +0.2 ps, top-place-8); after the tree, without hold repair, -438.9 ps setup on paths from `test_mode`, which sign-off's modes hold constant, and -387.1 ps hold at FF on the global route's parasitics; detailed routing stopped at 9,469 violations at the BNK edges of a row with 32 nm gaps | top-place-9, top-route-9 (95cc277), on the routed BNK views of bnk-route-9 and SCH's tree-stage views |
| global route overflow | none left to detailed routing | BNK 811 (M5 651, M3 157), 860 when routed again after the ECO; SCH 6; top 0 | bnk-flow-7, sch-cts-10 routes at a81962f; bnk-eco-8; top-place-9 |
| port-register skew, clock slew | sign-off's bars | BNK port-register skew 61.9 ps at SS against 47.15 ps (101 of 1,330 over) after the ECO moved 45 port registers, 81.2 ps (56 over) before; one clock pin at 75.8 ps of slew at TT against 60 ps | bnk-eco-8; bnk-route-9 |
| static IR, BNK | 0.5% per partition | 1.18% on VDD, 1.12% on VSS at 3.888 um strap pitch (3.24% and 1.86% at 7.776 um); the worst nodes are the four free-list register files (8.3 mV), each drawing 8.8 mW (typical-only model: an estimate) through the few M4-M5 vias where two strap pairs cross its 8.36 um width | bnk-route-9; bnk-route-1 |
| static IR, top | 2.5%, bumps every 40 um per rail | feed points written (`signoff/imc_top_bumps.toml`); not run | |
| DRC, LVS, antennas | clean | BNK: DRC and LVS passed, no antenna rules in the kit | bnk-route-9 |
| sustained run, original cells | 3,000 per 1000 cycles | 3,000 | `signoff --only bench`, test=workload (e830372) |
| sustained run, conflict truncations | 0 | 0 | as above |
| header bus stages | exactly 6 | 6 in the bench, and 6 on every bit of the netlists | as above; `make check-header-stages` |
| egress read latency | at most 7 cycles | 5 | as above |
| bench runs | all pass | 12 of 12, and from random starts on the BNK netlists | as above; gatesim in a scratch run after e6c9b03 |
| mutants | 26 of 30 and 14 of 20 caught | BNK and top pass (e830372); SCH 28 of 30 with its own bench, passed | `signoff --only mutants` (e830372; SCH at 6dbf240) |
| coverage, lines and branches | 90% each, in CI from RTL freeze | BNK 100% and 100%, SCH 100% and 100%, top 99.8% and 99.4% | `signoff --only coverage` (6e2daa8) |
| cells, BNK | about 22,000 (estimate) | 25,906 after the scan swap; 35,933 routed with the clock tree and repair | bnk-route-1 |
| cells, SCH | about 22,000 (estimate) | 45,644 after the scan swap, 51,532 placed | sch-place-3 |
| cells, top's own | about 10,000 (estimate) | 34,821 placed | top-place-6 |
| outlines | rectangular, 52% utilization | BNK 51.95%, SCH 51.50% by `make check-utilization` on the floorplan databases | bnk-flow-4, sch-place-3 |
| top channels and strips | at most 12 um | channel 9.70 um, strips 10.37 to 11.95 um | `make check-channels` on top-place-6 |
| routing layers | partitions M1 to M6, top to M7 | as set in the flows; sign-off's routing check passed at BNK | bnk-route-1 |
| SLVT share | at most 32% of cells | BNK 9.6% (routed), SCH 10.5% and top 15.2% (placed), whole design 10.7% | `make check-vt-mix` on bnk-route-1, sch-place-3, top-place-6 |
| scan chains | 24, every one flushes | 4 in BNK, 4 in SCH and 4 of the top's own flush at their traced lengths | `make scan-shift` |
| no control output unknown after reset | every reset | passes after power-on, a clk reset and a reg_clk reset | `make reset-x` |
| sign-off | SIGNOFF PASS at every level | BNK FAIL: 23 checks passed (DRC, LVS, equivalence, gatesim, mutants, coverage among them), slack, clocks, electrical and ir open; figures in runs/signoff.csv; SCH and top not run | bnk-eco-8 (37fbc8f, `--record`); bnk-route-9 (a81962f) before the ECO |

## What is open

- BNK timing: the routed block misses setup on nets that detour through the congested mouths of the memory channels (global route overflow 811, M5 and M3). Repair on the extracted parasitics of the routed block closes setup on placement parasitics (+7.8 ps), but the route again takes most of it back (-108.2 ps on the new global route's parasitics and -149.8 ps at sign-off, bnk-eco-8); the placement and the channels have to relieve the congestion (runs/routed_eco_top_tree.rst). Putting only the changed nets back on the routed block failed three ways (GRT-0703, new nets without guides, 918,893 violations over kept wires), so the ECO routes the whole block again.
- BNK static drop at the free-list register files (1.18%): their supply needs more vias than two strap pairs give; that changes the grid and so every later stage.
- SCH: detailed routing does not converge in a session (2,573 violations after nine passes, sch-route-14); SCH has no GDS, views or sign-off. Its global route's setup miss (-177.2 ps) comes from a long write-port wire and 61 ps of gated-branch skew behind the tree builder's root delay buffers.
- Top: the tree builder leaves the registers behind the 48 clock gates about 300 ps apart (the `g_ingress[0]` cell gate's registers at 1,020 ps against 714 to 734 ps for the other three), hold repair ran out of buffers on it and is left out; the gated branches need balancing by the project's own clock script. The top's detailed routing, GDS, sign-off, the flat timing and the budget record wait for that and for a routed SCH.
- BNK is set to 130.032 um wide so that the four abutted copies' pins meet the top's tracks (at 130 um two copies' clock pins had no access point, and 32 nm gaps between copies left the header bus with 9,469 routing violations); BNK has not been built at that width yet, and every BNK figure here is from 130 um.
- The memory clock branches of BNK miss their 60 ps lead by up to 30 ps, and each correction round moves away from the target.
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
| `make bnk-cts`, `bnk-grt`, `bnk-route`, `bnk-final` (and `sch-`, `top-` alike) | the later stages, each from the database of the stage before, to GDS; `bnk-final` and `sch-final` run the timing ECO first |
| `make bnk-eco`, `make sch-eco` | the timing ECO on the routed partition: repair on its extracted parasitics, port registers moved to a clock leaf nearer their mean, and the block routed again (`flow/scripts/eco_route.tcl`, `eco_reroute.tcl`) |
| `make bnk-views`, `make sch-views` | a routed partition's Liberty views, one corner a session, with its abstract, netlist and register clock latency, into `build/imc_top/views` |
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
