BNK on the 0.432 um grid, SCH's south corners and the top's clock gates
=======================================================================

Runs of this record: bnk-flow-10 (BNK at 130.032 um from synthesis, commit 6db1b30, 8 threads), sch-flow-15 (SCH from the floorplan with the new pin margins, 6 threads to the global route and 12 for detailed routing, commits 6db1b30 and 1c196c4), and top-trial-10 (the top on the tree-stage views of both partitions with the clock gates balanced, 4 threads, commit 1c196c4).
The scratch runs of the tree stage that shaped ``clock_balance.tcl`` were made on top-place-9's placement.

BNK at 130.032 um
-----------------

BNK was rebuilt from synthesis at its new width, so that the four abutted copies start on the top's 0.432 um grid.
Two changes went in with it.

The free-list register files (``fakeregfile_64x64``, 8.36 um wide) took their supply from the memories' grid, whose strap pairs every 3.888 um crossed only the east half of each file, through 34 M4-M5 vias a net.
They now have a macro grid of their own with pairs every 1.296 um: five pairs and 85 vias a net on each file (``flow/scripts/bnk_pdn.tcl``).

The ECO's hold repair keeps 25 ps instead of 10, since the route again moved hold at FF by up to 65 ps on the moved port registers' scan paths in bnk-eco-8.

Detailed routing (8 threads) went from 21,653 violations after the first pass to 0 after 33 passes in 45 minutes, with no antenna violation.
The routed block was taken to GDS as it is and signed off (``signoff run signoff/imc_bnk.toml -j 4``, 34 minutes, not recorded) while the ECO's route again waited for memory. The figures from setup at SS down are sign-off's:

.. list-table::
   :header-rows: 1

   * - figure
     - bnk-route-9 (130 um)
     - bnk-flow-10 (130.032 um)
   * - placement, setup at SS
     - +72.2 ps (bnk-place-7)
     - 0.0 ps, TNS 0
   * - after the tree, setup and hold after repair
     - +25.3 ps, +1.9 ps
     - +27.1 ps, +9.6 ps (84 hold buffers)
   * - port registers after the tree, from their mean at SS
     - -61.0 to +30.1 ps (mean 445.8 ps)
     - -28.0 to +55.9 ps (mean 458.5 ps)
   * - memory clock lead at SS, mean and range
     - 54.0 ps, 30.8 to 72.1 ps
     - 54.4 ps, 32.5 to 73.4 ps (60 ps wanted; sized branches off by up to 30.9 ps)
   * - global route overflow
     - 811 (M5 651, M3 157)
     - 742 (M5 597, M3 140)
   * - setup and hold on the global route's parasitics
     - -174.9 ps (TNS -28,140 ps), -22.6 ps
     - -180.9 ps (TNS -65,664 ps), -25.0 ps
   * - setup at SS
     - -175.1 ps, 745 endpoints
     - -243.8 ps, 1,311 endpoints (84.3 ns in all), worst ``g_bank[2].u_bank.sram_select_q`` to ``u_read.rd_data[174]``
   * - hold at FF
     - -35.3 ps, 243 endpoints
     - -33.9 ps, 455 endpoints, worst ``wr1_data_q[79]`` into a staging entry
   * - slew at SS
     - 278 pins, 0.605 ns
     - 344 pins, 0.591 ns
   * - port-register skew at SS
     - 81.2 ps, 56 over
     - 64.2 ps, 313 of 1,330 over
   * - static drop, VDD and VSS
     - 1.18%, 1.12% (free-list register files, 8.3 mV)
     - 0.80%, 0.70% (5.57 mV at ``memory_clock_buffer_2``)
   * - DRC, LVS, equivalence, gatesim
     - pass
     - pass

The register files' grid took their drop from 8.3 mV off the top of the list; the worst node is now a memory clock buffer at the foot of the south row's middle channel, whose clock load switches every cycle.
Setup is worse than at 130 um, on the same read paths from the memories' select registers to ``u_read``, so the overflow at the channel mouths, 742 edges, still decides it.
The ECO (repair on the extracted block: 217 slew buffers, 631 cells resized, 436 hold buffers, +1.2 ps setup and -5.8 ps hold on its own figures, 68 port registers moved to another leaf) was routed again in a flow variant of its own (bnk-eco-10, 6 threads), so that the signed-off database stayed as it was.
Its global route read -166.0 ps (TNS -39,607 ps) and hold -46.1 ps with 831 overflowed edges, and detailed routing went from 23,137 violations to 0, with no antenna violation.
The flow's final report of the two, not signed off:

.. list-table::
   :header-rows: 1

   * - flow's final report
     - bnk-flow-10, routed as it is
     - bnk-eco-10, after the ECO
   * - setup at SS
     - -243.8 ps, TNS -83,722 ps
     - -198.6 ps, TNS -49,726 ps, 1,140 endpoints
   * - hold at FF
     - -36.5 ps
     - -29.6 ps, 86 endpoints
   * - slew violations
     - 344
     - 207
   * - drop, the flow's own analysis
     - 1.00%, 0.86%
     - 0.98%, 0.84%

The ECO gains 45 ps of setup and a third of the slew pins, and the second route takes most of what the repair reached on the extracted block.
Its database has not been through sign-off, and the views that the top was built with are those of bnk-flow-10.


SCH's south corners
-------------------

SCH's detailed routing in sch-route-14 was stopped at 2,573 violations after nine passes.
Its DRC report after the fifth pass puts 1,898 of its 3,685 violations within 15 um of the south-west corner and 3,268 within 40 um of it along the south edge, on M2 to M5 (there: end-of-line keep-out 1,443, shorts 731, cut spacing 266)::

   violations by 5 um tile (x, y):  (5, 5) 916   (5, 10) 643   (20, 5) 287   (15, 5) 264

That corner is where the b0 group, which leaves on the west edge from y = 1 um, meets the ingress group, which enters on the south edge from x = 1 um.
The placement had packed it to 84% to 91% in 10 um tiles against a core of 52%, and its global route after the tree kept its few overflowed edges there.
A partial placement blockage of 60% over the south and north strips (a scratch run of global placement) only moved that density inward (70% to 86% at y = 20 to 40 um) and raised the placer's routing overflow from 290 to 838, so it was dropped.

The side groups and the ingress now keep 12 um clear of the two south corners (``flow/imc_sch/pins.tcl``); each side edge still has 1,214 M4 and 910 M6 tracks for its 631 pins.

.. list-table::
   :header-rows: 1

   * - figure
     - sch-route-14 (a81962f)
     - sch-flow-15
   * - density of the 10 um tiles at the south-west corner after placement
     - 84%, 89%
     - 39%, 53%
   * - placement's congestion route overflow
     - 242
     - 2
   * - setup at SS after placement
     - -4.8 ps (sch-place-3)
     - -5.7 ps, TNS -40.6 ps
   * - after the tree: setup at SS, hold at FF, hold buffers
     - -32.5 ps, +8.8 ps (sch-cts-10)
     - -29.3 ps, +12.0 ps, 2,899
   * - global route overflow after the tree
     - 6
     - 0
   * - setup and hold on the global route's parasitics
     - -177.2 ps, -11.3 ps
     - -206.6 ps (TNS -22,300 ps), -73.2 ps
   * - detailed routing, violations by pass
     - 60,333 26,565 23,392 6,609 4,333 3,685 3,208 2,750 2,573 (stopped)
     - 56,302 24,238 21,423 5,105 2,381 1,736 1,364 1,179 885 712 378 (ten-pass limit, 1 h 42 min at 12 threads)

Detailed routing now stops after ten passes and two antenna rounds (``DETAILED_ROUTE_END_ITERATION``, ``MAX_REPAIR_ANTENNAS_ITER_DRT``), so that SCH reaches GDS within a run; no antenna violation was found.
The 378 violations left lie on the south edge 20 to 60 um from the south-west corner, where the ingress group now begins, and on the west edge at 40 to 80 um (M3 177, M4 75, M5 42, M2 36).
Further passes on the routed block, started from its wires and guides, stopped after two minutes::

   [ERROR DRT-1231] Pin g_slot\[4\].u_write.wr_data\[72\]$_DFF_P_/SE does not have access point

so that attempt was dropped.
SCH went to GDS without the ECO (``make sch-final SCH_ECO=0``), since a second detailed route of the block would not have fitted in the run, and was signed off for the first time (``signoff run signoff/imc_sch.toml -j 6 --record``, 27 minutes): SIGNOFF FAIL with 19 checks passed::

   PASS  ir           2 of 2 items passed
   FAIL  lvs          fail shorts: 27 shorts: VDD to _02643_ to _02674_ to _02978_, ...
   FAIL  drc          M4.S.2 16, M5.S.2 10, V4.S.1-2-3 5, M4.AUX.3 4, at 38 to 46 um along the south edge
   FAIL  slack        fail output_setup/func/SS: -0.2446 ns, g_slot[2].u_write.wr_link[3]$_DFF_P_/QN to b1_wr0_link[3]
                      fail setup/func/SS: -0.21567 ns, u_alloc.slot_owner[48]$_SDFFE_PN0P_/QN to u_alloc.has_ptr[7]$_SDFFE_PN1P_/D; 829 of 15352 endpoints miss
                      fail hold/func/FF: -0.071409 ns, g_slot[3].u_write.wr_data[249]$_DFF_P_/QN to g_slot[3].u_write.wr_data[250]$_DFF_P_/SI; 100 of 15352 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.17685 ns (at most 0.04715), g_slot[3].u_write.wr_data[250]$_DFF_P_/CLK at 0.4647, mean 0.2878; 306 of 3885 port registers over
   FAIL  electrical   fail slew/func/SS: 369 pins over; worst input859/A 0.829 ns (at most 0.32)

The structure check also failed on 107 constant outputs and 12 unread inputs: link word bits 30:22, which the specification holds at zero, the fixed port and copy fields and zero bits of lanes 0 to 3 of the descriptors, the session entry's bits outside its three fields, and ``test_mode``.
They are now listed under ``[[allow]]`` with those reasons, and ``signoff run signoff/imc_sch.toml --only structure`` passes (7 of 7).

The top's clock gates
---------------------

The tree builder treats the top's 48 clock gates as macros: their CLK pins get a tree of their own, in clusters of up to four gates, and its latency balancing then delays those pins (45 buffers) until they arrive with the register leaves, as if the gate and the tree under it took no time.
The registers behind a gate therefore come late by the gate and its own subtree, 80 to 125 ps, and by their cluster's path.
The egress gates and the top's registers north of the BNK row are reached across a BNK on one long wire or round the row, 600 um of detour for some leaves (750 to 814 ps at SS).

``flow/imc_top/clock_balance.tcl``, sourced by ``cts_post.tcl`` after the tree and before the partitions' branches and the root delay, measures each gate's registers against the mean of the registers behind no gate, in up to six rounds.
A late gate's CLK pin moves to a new buffer on an earlier tree net within 120 um, an early one gets delay buffers, and ungated leaves more than 40 ps late move the same way; emptied tree buffers are removed.

In scratch runs of the tree stage on top-place-9's placement (4 threads, 15 minutes each):

.. list-table::
   :header-rows: 1

   * - figure, at the end of the stage
     - without balancing
     - with balancing
   * - skew over the top's 8,153 registers at SS
     - 350.2 ps
     - 240.7 ps
   * - clock gates against the ungated mean
     - +47 to +172 ps
     - -9 to +180 ps (three egress gates +126 to +180 ps)
   * - setup at SS, flow's mode
     - -438.2 ps
     - -447.7 ps
   * - hold at FF before repair
     - -365.7 ps, TNS -236,033 ps
     - -177.2 ps, TNS -210,601 ps
   * - hold repair
     - RSZ-0060 at 9,218 buffers, -244.1 ps (gates only)
     - RSZ-0060 at 9,213 buffers, -74.6 ps

Hold repair still runs out of buffers, so ``TOP_HOLD_REPAIR`` stays 0.
Of the hold misses left on the balanced tree at FF, 1,123 are into the egress registers (worst -149 ps), 1,104 into the ingress registers and 725 into the header registers, the last two on port paths with no minimum input delay, which balancing cannot help; the egress gates and the north strip need a clock trunk of their own up a side strip, which is not built yet.

The top was then placed and given its tree, first on the tree-stage views of the new BNK and SCH (top-trial-10), to try the abutted row on the 0.432 um grid and the balancing in the flow, and then on both partitions' routed views (top-flow-11, BNK of bnk-flow-10 and SCH of sch-flow-15):

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-9 (95cc277)
     - top-trial-10
     - top-flow-11
   * - setup at SS after placement
     - 0.0 ps (top-place-8)
     - -94.1 ps, TNS -125,286 ps, on the fan-out of ``u_reset.core_rst_n`` to the counters (two wires of 50 fF, 216 and 257 ps)
     - -11.2 ps, TNS -25.7 ps
   * - balancing
     - none
     - 75 buffers; 23 of 88 gates and leaves left beyond 10 ps, the egress gates at +37.2 to +194.8 ps
     - 82 buffers; 22 of 88 left beyond 10 ps, the egress gates at +37.6 to +182.6 ps
   * - root buffers, top register latency at SS
     - 6, 687.0 ps
     - 4, 675.9 ps
     - 6, 707.8 ps
   * - partitions' register latency at SS
     - 677.2 to 690.5 ps
     - 668.6 to 679.0 ps
     - 699.2 to 708.4 ps
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup and hold on the global route's parasitics
     - -438.9 ps, -387.1 ps
     - -418.8 ps (worst path not traced), -178.5 ps
     - -483.1 ps from ``scan_en`` into ``u_reg_front``, -233.3 ps from ``scan_in[2]`` into ``u_bnk0`` in the clk group, both inputs that sign-off's modes hold constant or time at the shift clock; hold -155.2 ps

Detailed routing of top-trial-10 passed pin access on the abutted row without the DRT-0073 errors that stopped the 130 um row, and its first pass, at 3 threads, was stopped at 20% (1,359 violations) to keep memory for SCH's route.
On top-flow-11, a detailed route limited to its first passes (8 threads) passed pin access too and ended its first pass with 16,176 violations, against 9,469 after three passes on the row with gaps (top-route-9); it was not carried further.
The top's detailed routing, GDS and sign-off are open.
