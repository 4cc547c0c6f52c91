The top routed, BNK's ECO signed off, flat timing and the budget revision
=========================================================================

Runs of this record:

- bnk-eco-10, BNK's ECO database of the earlier session, taken to GDS and signed off here (``signoff run signoff/imc_bnk.toml --record -j 4``, commit 0645a6c);
- top-route-12 and top-route-13, detailed routing of top-flow-11 (8 threads), the second limited to five passes;
- top-flow-13, the top again from the floorplan with the BNK row on the M6 grid and the clock trunks (4 threads to the global route, 8 for detailed routing, commit f799386);
- bnk-chan-1, scratch runs of BNK to the global route with blockages over the memory channels (3 threads, recorded in the BNK channel record);
- sch-eco-16, SCH's ECO on sch-flow-15 (7 threads);
- flat-13 and flat-14, the flat timing of top-route-13 and of top-flow-13, each with bnk-eco-10 and sch-flow-15 (``make flat-timing``).

BNK's ECO signed off
--------------------

The database of bnk-eco-10 (the ECO's repair on the extracted block, routed again) replaced the routed block without the ECO, and its views were written again for the top.
Sign-off reads SIGNOFF OPEN with 23 checks passed, and the ECO gains on every open check:

.. list-table::
   :header-rows: 1

   * - figure
     - bnk-flow-10, without the ECO
     - bnk-eco-10
   * - setup at SS
     - -243.8 ps, 1,311 endpoints
     - -198.6 ps, 1,277 endpoints (53.7 ns in all); +8.0 ps at TT
   * - hold at FF
     - -33.9 ps, 455 endpoints
     - -29.0 ps, 59 endpoints
   * - port-register skew at SS
     - 64.2 ps, 313 of 1,330 over
     - 58.1 ps, 261 over (TT and FF pass)
   * - slew at SS
     - 344 pins, 0.591 ns
     - 207 pins, 0.570 ns
   * - clock slew at TT
     - 9 pins, 83.5 ps
     - 21 pins, 84.0 ps
   * - static drop, VDD and VSS
     - 0.80%, 0.70%
     - 0.80%, 0.69% (5.61 mV at ``memory_clock_buffer_2``)

The setup miss stays with the read paths through the congested mouths of the memory channels, which the channel blockages of bnk-chan-1 address for the next build (global route overflow 742 to 0, setup at the global route -180.9 to -93.1 ps).

The top's detailed route stalled on the header pins
---------------------------------------------------

top-route-12 routed top-flow-11 for 31 passes: 16,176 violations after the first pass, 2,401 after the fifth and about 1,800 from the tenth on.
Of the 1,768 left after pass 30, about 1,740 lay at the BNK row's two outer edges (x = 10.4 and 530.4 um, y = 219 to 255 um) on the M6 header pins, in pairs of the same kinds::

   556 Rect Only  M6  net:hdr_data[141]             (530.421, 241.152)
   152 Short      M6  inst:u_bnk3 net:hdr_valid[0]  (530.421, 224.064) - (530.496, 224.096)
   139 Cut Short  V6  net:hdr_data[141]             (530.432, 241.168)

The shorts against ``u_bnk3`` were 16 nm tall.
The BNK row stood at y = 92.88 um, which lies on the row and M4 grids, but 92.88 / 0.064 = 1,451.25, so every M6 pin of the partition lay 16 nm off the top's M6 tracks (offset 16 nm, pitch 64 nm at both levels).
Inside the row the copies meet pin to pin, so only the outer edges, where the top must reach the pins, were hit.

The row's origin now lies on 8.64 um, the least common multiple of the row height and the M4 and M6 pitches, so the channel under the row is 11.856 um instead of 9.696 um, within the 12 um limit, and the top floorplan stops with FLW-954 on a row off that grid (seen on the 9.696 um channel).
top-route-12 was stopped, and the old top was routed with a five-pass limit (top-route-13, 2,401 violations) so that it could reach GDS, flat timing and sign-off while the new top was built.

The top again: grid and clock trunks
------------------------------------

top-flow-13 also takes the clock trunks: a BUFx4f on ``clk`` feeds two trunks of BUFx12f buffers, at least one every 80 um, along the south strip and up the west and east strips into the north strip, with a tap for every egress data gate and north leaf and delay buffers at each trunk's foot.
Risers up the side strips are offered to the gate balancing as tree nets.
Over the BNKs the top has only M7, so no buffer can stand there, and the old crossing alone cost 124 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - top-flow-11
     - top-flow-13
   * - placement, setup at SS
     - -11.2 ps
     - -91.6 ps, from ``u_reset.core_rst_n`` to the counters through two 250 ps wires
   * - registers on clk, skew at SS after the tree
     - 231 ps (scratch run of the tree stage on top-flow-11's placement)
     - 61.9 ps (691.4 to 753.3 ps), 57.1 ps at FF
   * - egress data gates from the ungated mean
     - +37.6 to +182.6 ps
     - -2.5 to +2.5 ps (scratch run)
   * - hold at FF after repair
     - not repaired, -155.2 ps
     - -3.5 ps on 1 endpoint, 6,924 hold buffers
   * - global route overflow
     - 0
     - 0
   * - setup and hold on the global route's parasitics
     - -483.1 ps, -155.2 ps
     - -504.6 ps, -36.6 ps
   * - detailed routing
     - 16,176, 3,573, 3,086, 2,410, 2,401 (top-route-13)
     - 13,980, 1,553, 814, 47, 20, 16, then 4 to 11 to the 64th pass (1 h 33 min, 19.9 GB)

The setup figures of the flow lead with ``scan_en`` and ``scan_in``, which the flow leaves free and sign-off's modes hold constant or time at the shift clock.
The four left in top-flow-13 are M6 spacing hits between header pins on the row's outer edges and the BNKs' own supply straps beside them; the BNK's header pins have to keep clear of its straps.
Hold repair now runs to the end because the trunks bring the egress gates and the north strip to the ungated mean; most of its buffers sit on scan paths, whose clock-to-Q at FF stays under the repair margin even without skew.
The reset fan-out that leads placement needs a buffered route of its own.

SCH
---

The ECO on sch-flow-15 repaired the extracted block from -260.2 ps (TNS -50.0 ns) and hold -71.5 ps to -89.9 ps (TNS -3.0 ns) and +10.0 ps, with 2,914 cells resized, 602 hold buffers and 175 of 3,883 port registers moved nearer their mean; the worst path left is the output ``b2_wr1_data[251]``.
Its global route read -176.7 ps and hold -34.9 ps.
Its detailed route was stopped in the first pass, since at seven threads it would not have ended within the session, and ``5_4_eco.odb`` is kept for the next run.
Further passes on sch-flow-15's routed block (``route_resume.tcl``) stopped on DRT-1231 at ``g_slot[4].u_write.wr_data[72]/SE``; with that net's wires removed the passes ran on, and the OOM killer ended the run at 19.5 GB beside top-flow-13's detailed route and the top's sign-off.
SCH stays at sch-flow-15 with its 378 routing violations.

Flat timing and the budgets
---------------------------

flat-13 timed the whole design in modes func and shift at SS and FF; the figures and the budget revision are in the budget record.
The first run failed every session on 1,155 partly annotated nets: the header nets between neighbouring BNK copies, whose pins meet without a wire at the top, so the top's SPEF does not hold them.
The flat check now counts those apart, and ``make check-abutment`` shows on the routed top that every such net's pins meet on one layer.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
   * - func, SS
     - -335.4 ps, into ``u_bnk3`` from SCH's ``b3_*`` outputs
     - -173.0 ps
   * - func, FF
     - +79.8 ps
     - -117.3 ps, ``u_bnk0`` read data -74.5 ps
   * - shift, SS and FF
     - +7,706.0 ps
     - -173.0 and -117.3 ps, and ``u_reset.partition_rst_n`` unconstrained

flat-14 timed top-flow-13 the same way once it was routed: setup at SS -345.6 ps (TNS -279.1 ns), hold -90.9 ps at SS and -93.1 ps at FF (``u_bnk0``'s ``hdr_in_*`` inputs -76.0 ps), and the same unconstrained endpoint in mode shift.
It also fails on 146 partly annotated nets, those of the clock trunks and risers, which ``clock_trunk.tcl`` names like the buffers that drive them; sign-off's parasitics check lists the same nets.
The budget revision stays with flat-13, the first flat timing.

Top sign-off
------------

The first sign-off of top-route-13 was ended by the OOM killer at 16.6 GB beside top-flow-13's detailed route and two flat timing sessions, after 16 checks.
It showed that the GDS merge had run without the partitions' layouts (the top now names their GDS), 23 constant descriptor outputs and the tied bits of ``rb_rdata`` that the crossing search took as asynchronous (both now listed with reasons), and the 1,155 abutted header nets, which sign-off's parasitics check takes as open.
A second run on top-route-13 was stopped once top-flow-13 had its GDS, and top-flow-13 took its place as the top's database and was signed off with ``--record -j 6``.

The run on top-flow-13 reported 22 checks in 40 minutes and then spent the rest in DRC, whose 418 windows of the merged layout ran at about four a minute (102 done after 50 minutes), so it was stopped to land the session, without a verdict and without a row in runs/signoff.csv.
The checks that reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, placement, grid, electrical, corners, coverage, macros, bench, exceptions, constrained, sdc, mutants
     - passed
   * - size
     - 30,014 cells without buffers and ties, against 30,000
   * - parasitics
     - 1,301 of 56,285 nets read as open: the 1,155 abutted header nets and 146 clock trunk and riser nets
   * - slack
     - setup -189.9 ps at SS (454 endpoints, ``dsc_ready[1]`` into ``g_dsc[1].u_lane.out_data``), hold -93.1 ps at FF (475 endpoints, scan paths in the descriptor lanes), output hold -90.9 ps on 1,531 of 1,820 egress outputs
   * - routing
     - 4 M6 spacing violations, header pins beside the BNKs' supply straps
   * - clocks
     - port-register skew 178.8 ps at SS, 2,787 of 3,428 over, the egress registers at 461.4 ps against a mean of 640.2 ps
   * - lvs
     - 2 shorts, VDD to ``g_ingress[0].u_ingress.out_data[131]`` and VSS to ``wr1_data[996]``

The egress registers come about 180 ps before the mean at sign-off although the flow's own report put the egress gates within 3 ps of the ungated mean; the trunk taps were balanced on placement parasitics, and the difference is not yet traced.
Electrical checks pass at the top for the first time (slew, capacitance and the port buffers).

Not run or not done
-------------------

- The top's whole sign-off (its DRC alone needs about 100 minutes at the present rate), drop analysis and a record row.
- SCH's ECO route, and SCH's routing violations.
- The partitions were built with the initial budgets; the revised ones hold for their next build.
