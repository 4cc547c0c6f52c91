Timing ECO on the routed BNK, SCH's detailed routing and the top's tree
======================================================================

Runs of this record: bnk-eco-1 to bnk-eco-8 (the last at commit 37fbc8f, 4 threads), sch-route-14 (10 threads, from the global route of a81962f), and at the top (4 threads to the global route, 10 for detailed routing) top-place-8 (abutted row, stopped in hold repair after the tree), top-place-9 (row with 32 nm gaps, placement, tree and global route at 95cc277) and top-route-9 (its detailed routing, stopped), all on the routed BNK views of bnk-route-9 and on SCH views written from SCH's tree stage, since SCH has no routed database.

Timing ECO on the routed BNK
----------------------------

BNK's sign-off misses at bnk-route-9 (setup -175.1 ps, slew 0.605 ns, hold -35.3 ps, port-register skew 81.2 ps) sit on nets that repair after the global route would have treated, and that repair was left out of the global route stage.
The ECO stage (``flow/scripts/eco_route.tcl``) reads the routed block, extracts it as the final report does, and repairs on the extracted parasitics.
Its parasitics match the final report's: before repair it reads setup -175.1 ps and TNS -28,659 ps at SS, hold -39.0 ps at FF.

Putting the changed nets back on the routed block failed three ways, each seen in a run:

* An incremental global route started ahead of repair, as on a placed block, holds no routes on a database read from disk, and the first setup move stopped (bnk-eco-1)::

     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

* Started after the edits, with each changed cell moved a site aside and back to mark its nets, it gave guides to the changed nets that existed before repair, but none to the 973 nets that repair made, and detailed routing stopped on them (bnk-eco-5)::

     [INFO FLW-0975] ECO round 1: 973 nets without wires have no guides after the incremental route
     [ERROR DRT-0222] Pin clkbuf_leaf_13_u_read.output_clk/Y is not visited by any guide

  (That pin was also the driver of a leaf that the port-register moves below had emptied; emptied leaves and their buffers are now removed.)
* A whole new global route of the nets without wires, followed by detailed routing over the kept wires, opened with 918,893 violations at a third of its first pass and 22 GB of memory, and was stopped (bnk-eco-6).

The stage therefore removes every signal wire after repair and routes the block again as the route stages do (``flow/scripts/eco_reroute.tcl``: the level's global route settings, detailed routing, antenna repair, fill).

Port registers
~~~~~~~~~~~~~~

Before repair, port registers that the tree clocks more than 35 ps from their mean at SS (midway between early and late, as sign-off takes an arrival) move to the nearest leaf net of their own clock-gate branch whose registers arrive within half of that of the mean, with under 32 sinks, within 50 um.
The stage finds 1,328 port registers (sign-off counts 1,330) with a mean of 448.5 ps; 45 moved, none was left without a leaf, and one emptied leaf went with its buffer::

   [INFO FLW-0973] port register u_read.rd_data_link\[27\]$_DFF_P_ at 382.9 ps (mean 448.5) moved from clknet_leaf_13_u_read.output_clk to clknet_leaf_14_u_read.output_clk, 35.0 um away
   [INFO FLW-0974] 1328 port registers, mean 448.5 ps at SS; 45 moved to another leaf, 0 left; 1 emptied leaves removed

The early ones are the read-data registers of ``u_read`` (about 383 ps and 445 ps), the late ones the header outputs of ``u_header`` and ``fp_req_q[3]`` (about 500 ps).

Repair and the route again
~~~~~~~~~~~~~~~~~~~~~~~~~~

A first complete repair (bnk-eco-7) read -20.5 ps by its own figures, but its wire buffers were ``HB1xp67`` delay cells, which the platform bars and the ECO's session had not barred: one drove a 28 fF net with 658 ps of slew, and the repaired block read -208.7 ps on placement parasitics and -402.2 ps on its new global route.
The stage now bars the platform's cells as the flow's stages do (bnk-eco-8):

.. list-table::
   :header-rows: 1

   * - figure (bnk-eco-8)
     - value
   * - slew repair
     - 234 nets, 219 buffers, 7 cells resized
   * - setup repair (margin 20 ps)
     - 1,456 endpoints at the start; 999 cells resized (877 to a faster Vt), 2 cloned; -6.0 ps on the repair's own figures, whose new nets are unextracted
   * - hold repair at FF (margin 10 ps)
     - 997 endpoints, 852 hold cells, +8.4 ps
   * - cells added
     - 1,072
   * - setup on placement parasitics of the repaired block
     - +7.8 ps, TNS 0 (scratch report)
   * - global route again
     - overflow 860 (M5 712, M3 148) against 811; setup -108.2 ps, TNS -19,337.7 ps, hold -50.8 ps on its parasitics

The repair holds on placement parasitics, and the route again takes most of it back: the route detours through the same congested mouths of the memory channels (M5 and M3) as before.
Detailed routing of the repaired block (4 threads) went from 21,507 violations after the first pass to 0, with no antenna violation, and the flow's final report on the extracted block reads (bnk-eco-8)::

   tns max -30577.30
   worst slack max -149.80
   g_bank[2].u_bank.g_entry[2].data_q[152] hold at fast: -56.67 slack (VIOLATED)
   max slew violation count 139 (worst _25128_/A2, 570.34 ps against 320)
   Percentage drop  : 0.96 % (VDD), 0.91 % (VSS), the flow's own analysis

.. list-table::
   :header-rows: 1

   * - figure
     - bnk-route-9, sign-off
     - bnk-eco-8, flow's final report
   * - setup at SS
     - -175.1 ps, TNS -28,659 ps
     - -149.8 ps, TNS -30,577 ps
   * - hold at FF
     - -35.3 ps
     - -56.7 ps
   * - slew violations
     - 278 pins, 0.605 ns
     - 139 pins, 0.570 ns
The whole sign-off of this database (``signoff run signoff/imc_bnk.toml -j 6 --record``, 28 minutes, figures in ``runs/signoff.csv``) ends in FAIL with 23 checks passed, DRC and LVS among them::

   OPEN  slack        fail setup/func/SS: -0.1498 ns, ... 942 of 14595 endpoints miss
                      fail hold/func/FF: -0.05747 ns, u_header.hdr_out_data[41]$_DFF_P_/QN to g_bank[2].u_bank.g_entry[2].data_q[152]$_DFF_P_/SI; 199 of 14595 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/clk: 0.061888 ns (at most 0.04715), rd_valid_q$_SDFF_PN0_/CLK at 0.4319, mean 0.4938; 101 of 1330 port registers over
   OPEN  ir           fail drop/VDD: 1.181 % (at most 0.5), 8.27 mV at g_bank[2].u_free_list.u_fifo.u_macro
   OPEN  electrical   fail slew/func/SS: 139 pins over; worst _25128_/A2 0.5703 ns (at most 0.32)

Port-register skew improved from 81.2 to 61.9 ps but now misses on 101 registers: the moves were judged on the routed tree, and the route again moved the mean from 464.1 to 493.8 ps, so the early read registers that were not moved fall out.
The worst hold paths are scan paths out of the moved header registers.

So BNK's setup miss is a matter of congestion, which the placement and the channels have to solve; repair on the routed block alone does not close it.

SCH's detailed routing
----------------------

SCH's detailed routing (sch-route-14, 10 threads, on the global route with 6 overflowed edges) ran nine passes in 3 hours 5 minutes and was stopped at 2,573 violations, losing about 200 a pass::

   60,333  26,565  23,392  6,609  4,333  3,685  3,208  2,750  2,573

At that rate it would have needed more than ten further passes, beyond this session.
SCH has no routed database, GDS, views or sign-off yet.
Its core is as dense as BNK's by cells but carries the eight 256-bit write ports across its width; the first pass's violations were on M2 to M4 (eolKeepOut 14,046 on M2, shorts 5,249 on M2).

The top
-------

Clock pins of the second and third BNK copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's global route stopped in pin access::

   [ERROR DRT-0073] No access point for u_bnk1/clk (imc_bnk).
   [ERROR DRT-0073] No access point for u_bnk2/clk (imc_bnk).

BNK's clock pin is a 24 nm wide M5 shape, and at the abutted pitch of 130 um the second and third copies lie 16 and 32 nm off the top's 48 nm M5 grid.
The copies were first set 130.032 um apart, a multiple of 0.432 um (site 0.054 um, M3 0.036 um, M5 0.048 um), which left 32 nm between neighbours (top-place-9).
Pin access then passed, but the header bus, whose pins meet from neighbour to neighbour, had to bridge each gap on M6, and detailed routing stalled after three passes at 9,469 violations, all at the four BNKs' edges (Rect Only 2,304 and shorts 1,876 on M6, eolKeepOut 1,404 and shorts 517 on M7; top-route-9, 10 threads, stopped)::

   violation type: Lef58EolKeepOut
           srcs: net:hdr_data\[1210\] net:hdr_data\[1212\]
           bbox = (140.2400, 236.2880) - (140.2770, 236.3040) on Layer M6

The plan abuts the copies pin to pin, so the row is abutted again, and the BNK outline itself is now 130.032 um wide (commit 2b16a2f): every copy then starts on the 0.432 um grid.
The top's floorplan stops early on a BNK width off that grid.
BNK has not yet been built at the new width, so the top waits for it.

The top's tree
~~~~~~~~~~~~~~

The tree builder leaves the top's registers far apart (scratch report on the tree of top-place-8 before repair)::

   branch                                            registers   SS mean
   root (no clock gate)                                  4,289   681.6 ps (range to 986.1)
   g_ingress[0].u_ingress.u_cell_gate.u_icg                275   1,020.2 ps
   g_ingress[1..3] cell gates                         275 each   713.7 to 733.8 ps
   g_egress[0..3] data gates                          288 each   798.4 to 877.2 ps
   g_dsc[*] entry gates (40)                         42 to 44    735 to 754 ps

The 48 clock gates' own clock pins arrive from 593.2 to 891.0 ps.
Repair after the tree then found 11,265 hold endpoints at FF, the worst -377.9 ps from ``ing_data`` inputs into ``g_ingress[0].u_ingress.out_data``, whose clock comes 300 ps after the mean that the port budgets follow, and stopped when it ran out of buffers::

   final | 2 | 9213 | 0 | +0.6% | -237.527 | -77967.945 | g_ingress[0].u_ingress.out_data[245]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Hold repair after the tree is left out at the top (``TOP_HOLD_REPAIR = 0``) until the tree balances its gated branches; the flow's global route stage, whose repair spent its buffers the same way, gave way to the project's own stage.
The leading setup misses in the flow's mode are paths from ``test_mode`` into the register clock's domain (-438.9 ps), which the flow leaves free and sign-off's modes hold constant.
With the root delayed by 6 buffers, the top's registers have a mean latency of 687.0 ps at SS against 677.2 to 690.5 ps at the partitions' registers (top-place-9).
The top's global route on the routed BNK views and SCH's tree-stage views has no overflow (setup -438.9 ps, hold -387.1 ps at FF on its parasitics, top-place-9).
