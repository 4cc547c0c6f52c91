Clock trees on the repaired placement, and the top's route over the partitions
=============================================================================

Placement repair lost before the tree
-------------------------------------

The flow writes ``3_place.odb`` as a copy of the detail-placed database, before the repair after placement (``3_6_place_repair_timing.odb``), and builds the tree from that copy.
Every tree so far was therefore built on an unrepaired placement.
For SCH the gap was large: the same database timed with placement parasitics read -213.4 ps, where the repaired one reads -3.3 ps in the placement report::

   0* |  0 |    0 |   0 | 0 |   0 | +0.0% | -213.399 | -29881.7 | -110720.6 | 1090 | u_alloc.has_ptr\[7\]$_SDFFE_PN1P_/D
   final | 17 | 2889 | 122 | 7 | 238 | +0.5% | 0.305 | -5500.0 | 0.0 | 0 | g_slot\[1\].u_write.wr_link\[5\]$_DFF_P_/D

A tree built without the repair (run sch-cts-probe) was well balanced, so skew was not the cause of the earlier non-convergence (sch-cts-8): the 12 gated branches lay within -16.5 to +8.9 ps of the mean flop latency of 349.7 ps at SS, and the worst path, ``u_alloc.has_ptr[5]`` to ``g_slot[1].u_write.wr_link[31]``, lost only 69 ps to skew against 1,094 ps of logic.
Each level's place target now copies the repaired database over ``3_place.odb`` (commit f19b684).
With that, repair after SCH's tree started at -55.7 ps instead of -247.7 ps (run sch-cts-10 at commit 6424d71, whose tree settings it shares with f19b684 apart from the hold margin, against a rerun of sch-cts-8 at 49ed008).

SCH after the tree
------------------

SCH's chains now keep each clock-gate branch together (``SCAN_ORDER_BY_BRANCH``), so that a chain changes branch 5 to 13 times instead of at nearly every flop.
At the common hold margin of 25 ps, hold repair still found 9,012 endpoints short, since a direct scan connection of two neighbouring flops has less than 25 ps of hold at FF, and it added one delay cell an endpoint at 120 endpoints a minute.
SCH's hold margin is now 12 ps, which covers the 4 to 6 ps that a block loses in flat timing and the fast corner's read of the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - sch-cts-8 (earlier)
     - sch-cts-10
   * - setup before repair, SS
     - -216 ps (-247.7 ps in a rerun at 49ed008)
     - -55.7 ps
   * - setup after repair (300 iterations), SS
     - -93.4 ps
     - -27.5 ps, -32.5 ps after hold repair
   * - endpoints short of the hold margin
     - 8,997 (25 ps)
     - 3,118 (12 ps)
   * - cells added after the tree
     - not recorded
     - 3,032, of them 2,993 delay cells
   * - hold at FF after repair
     - -59.5 ps
     - +8.8 ps
   * - flop latency at SS, mean (range)
     - not recorded
     - 311.1 ps (282.2 to 372.9)
   * - detailed placement after repair
     - failed (DPL-0036)
     - passed

BNK
---

BNK was built again from the repaired placement (run bnk-flow-7, 8 threads).
Its repair after the tree starts from the clock-gate enables, whose gates sit at the root of their branch and so see the clock about 100 ps before the flops (-136.8 ps at ``g_bank[0].u_bank.g_entry[1].u_gate.u_icg/ENA``); after repair, setup stood at -30.2 ps at SS and hold at -0.2 ps at FF, with 7,715 delay cells.
Chains ordered by branch were tried at BNK too (run bnk-br) and dropped: they cut the delay cells to 5,619 but left setup at -75.2 ps after the tree, on header inputs behind 250 ps hold cells, and the global route overflowed by 3,071 against 811, since each chain crosses its strip once a branch.

Top: M7 over the partitions
---------------------------

The top's global route had sent five repeater nets straight across the BNK row on M3, where the partitions leave no track, and left M7 unused (top-place-6).
Gcell usage written by the router showed M7 full over every partition although neither the abstracts nor the top's obstructions cover M7.
The router takes a layer as blocked where the layer below it is blocked and the layer above lies outside the routing range, and M8 lay outside the top's range of M2 to M7.
Two nets routed alone still overflowed by 478 cells each on M3.
Global routing now runs to M8 with no capacity there, and detailed routing goes back to M2 to M7 (commit 1c798dc).
On the placed top of this session (placed partition views), the overflow fell from 4,326 (M3 3,640, M6 686) to 0, with M7 at 0.83% use.

Global route stage
------------------

The flow's global route stage could not serve either partition.
Told to keep congestion, it still stopped at its first incremental reroute, which takes no such flag (bnk-route-7)::

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

With the flag added to those calls, the reroutes passed but left no routes behind for the parasitic estimate (bnk-route-8, sch-route-12)::

   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Its repair between the reroutes had already spent over 50 minutes in one incremental reroute of BNK's congested cells (bnk-flow-7).
The partitions' stage is now the project's own (``flow/scripts/global_route.tcl``, commit a81962f): the main route with its overflow, the parasitic estimate, a timing report and the database for detailed routing, without repair.
On the routes' own parasitics both partitions read far worse than on placement parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - BNK
     - SCH
   * - overflow after 30 extra rounds
     - 811 (M5 651, M3 157, M4 3)
     - 6 (M5 5, M3 1)
   * - setup at SS, after the tree (placement parasitics)
     - -30.2 ps
     - -32.5 ps
   * - setup at SS, global route parasitics
     - -174.9 ps, TNS -28,139.8 ps
     - -177.2 ps, TNS -41,739.9 ps
   * - hold at FF, global route parasitics
     - -22.6 ps
     - -11.3 ps
   * - route time
     - 23.5 minutes
     - 24 minutes

SCH's worst path on the route's parasitics (``u_alloc.slot_owner[37]`` to ``g_slot[1].u_write.wr_link[3]``) shows two causes::

   1  33.7   54.5   24.3 1250.7 ^ place11907/Y (BUFx6f_ASAP7_75t_SL)
             224.8   74.3 1325.0 ^ g_slot[1].u_write.wr_link[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   ...
                             334.6 ^ u_alloc.slot_owner[37]$_SDFFE_PN0P_/CLK
                            1216.6 ^ g_slot[1].u_write.wr_link[3]$_DFF_P_/CLK

The last net, from the slot logic to the write-port register, is a 34 fF wire with 225 ps of slew and 74 ps of delay, where placement estimated a few ps, and the capture flop on its slot's gated branch is clocked 61 ps before the launching flop on the root branch.
The tree builder treats the 12 clock gates as macros and delays the whole register tree behind three buffers at its root to balance them (``delaybuf_3_clk`` to ``delaybuf_5_clk``), and on the route's parasitics that balance no longer holds.
The next SCH run needs the gated branches balanced against the root on routed clock nets, and the write-port registers placed by their slot logic.
Detailed routing of SCH was started on its route (60,333 violations after the first pass at 4 threads) and had not finished at the end of this record.

BNK routed at its fixed outline
-------------------------------

Detailed routing of that route (run bnk-route-9, commit a81962f, 10 threads from detailed routing on) ended clean in 25 minutes, from 21,193 violations after the first pass and 4,006 after the second::

   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 25:21.73[h:]min:sec. CPU time: user 13143.53 sys 465.12 (894%).

The flow's final report on the extracted parasitics reads setup -175.1 ps and TNS -28,659 ps at SS, the same as the global route's estimate, so the routes' own parasitics, not their estimate, carry the miss.
The worst path runs from ``g_bank[0].u_free_list.head[1]`` through a buffer that drives 67 loads, whose net reaches one of them 97.6 ps late with 295 ps of slew, to an ``AOI211x1`` that drives 18 fF with 290 ps of slew into ``allocated_bits[146]``.
These are the nets that repair after the global route would have buffered and resized, and that stage was left out.
The views written from the routed block give a register clock latency of 437.1 ps at SS, 334.1 ps at TT and 277.3 ps at FF.
The whole sign-off of this database (``signoff run signoff/imc_bnk.toml -j 4``, 32 minutes) ends in FAIL with 23 checks passed, DRC, LVS, equivalence, gatesim, mutants and coverage among them::

   FAIL  clocks       7 of 10 items passed, 1640 s
           fail port_skew/func/SS/clk: 0.081214 ns (at most 0.04715), u_read.rd_data_link[27]$_DFF_P_/CLK at 0.3829, mean 0.4641; 56 of 1330 port registers over
   OPEN  ir           0 of 2 items passed, 1259 s
           fail drop/VDD: 1.181 % (at most 0.5), 8.27 mV at g_bank[2].u_free_list.u_fifo.u_macro (54.886, 214.8)
   SIGNOFF FAIL imc_bnk (not signed off): 23 passed; failed: clocks; open: ir, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - bnk-route-1 (earlier outline)
     - bnk-route-9
   * - setup at SS
     - -41.7 ps
     - -175.1 ps, 745 endpoints
   * - hold at FF
     - -22.9 ps, 236 endpoints
     - -35.3 ps, 243 endpoints
   * - slew, worst
     - 0.447 ns
     - 0.605 ns, 278 pins at SS
   * - skew at port registers, SS
     - 39.9 ps, passed
     - 81.2 ps, against 47.15 ps
   * - static drop, VDD and VSS
     - 3.24% and 1.86%
     - 1.18% and 1.12%
   * - DRC, LVS
     - clean
     - clean
   * - cell area
     - not recorded
     - 5,779.7 um2 of standard cells

Setup, slew and hold follow from the missing repair after the global route; the next BNK run needs that repair in a form that does not reroute incrementally, or an ECO on the routed block.
The drop fell with the denser straps but still stands at more than twice the partition's share, at the free-list memories.
Port-register skew needs the port registers balanced as a group.
The sign-off was run without ``--record``, so runs/signoff.csv has no row yet.

.. image:: ../doc/images/imc_bnk_route.png
