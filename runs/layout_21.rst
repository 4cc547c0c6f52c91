SCH on the mended allocation round (sch-flow-24 to sch-flow-26)
===============================================================

The runs use sch-flow-22's flow (runs/layout_20.rst) on a new machine with an empty build folder, at six threads, against the floorplan of BNK's bnk-flow-19.
sch-flow-24 is the round of fd86021, sch-flow-25 that of 208f04a, whose step 4 is off the mover's path, and sch-flow-26 the same netlist with the write registers spread further for global placement (e0a011e), built from sch-flow-25's floorplan in a build folder of its own.
BNK was built again beside them at four threads (bnk-flow-19); its global route has the wire length of bnk-flow-18 (926,295 um), so it repeats that run.

sch-flow-24
-----------

sch-flow-23, the round of 6e20007, placed at -159.9 ps and its global route did not converge at the north-east corner where BNK 3's write ports leave.
sch-flow-24 places at -159.1 ps (TNS -68.4 ns), and the placement's trial route ends with 2 overflowed edges (14 in sch-flow-23, 2 in sch-flow-22).
Its global route converges after 13 extra rounds:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              313325        223666           71.38%             0 /  0 /  0
   M4              377265        277331           73.51%             0 /  0 /  0
   M6              242254        173363           71.56%             0 /  0 /  0
   Total          1722589       1059884           61.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 735216 um

The worst path at the global route runs from ``u_alloc.slot_owner[53]`` into ``u_alloc.has_ptr[5]`` through the allocation round.
sch-flow-24 was not routed, since 208f04a took 70 ps off the round without wires.

.. list-table::
   :header-rows: 1

   * - figure
     - sch-flow-22 (792dec5)
     - sch-flow-24 (fd86021)
   * - cells synthesized
     - 45,681
     - 46,296
   * - setup placed, SS
     - -113.4 ps, TNS -35.9 ns
     - -159.1 ps, TNS -68.4 ns
   * - register arrivals at SS, tree estimate
     - 277.5 to 338.2 ps
     - 276.4 to 338.8 ps
   * - port registers from their mean, SS
     - -36.0 to +24.7 ps
     - -38.5 to +23.9 ps
   * - setup after the tree's repair
     - -130.1 ps
     - -175.4 ps
   * - hold buffers after the tree
     - 2,255
     - 2,260
   * - setup at the global route, SS
     - -155.9 ps, TNS -65.1 ns
     - -216.9 ps, TNS -109.8 ns
   * - hold at the global route, FF
     - +5.3 ps
     - +1.7 ps
   * - overflow
     - 0
     - 0
   * - wire length at the global route
     - 746,726 um
     - 735,216 um

sch-flow-25
-----------

208f04a takes step 4 off the mover's path, and the placement shows it: -65.7 ps (TNS -13.8 ns) against -159.1 ps, with the worst paths now from the edge register's session field (``cell_session[4]``) into the link word of the write ports (``g_slot[3].u_write.wr_link[19]``) and no longer through the mover.
After the tree's repair it reads -95.6 ps with 2,188 hold buffers.
Its register arrivals estimated by the tree lie at 278.5 to 359.4 ps at SS, and the port registers -36.6 to +44.3 ps from their mean.

Its global route does not converge: after 30 extra rounds about a thousand gcells still overflow (892 to 1,092 in the reports after 5 to 25 rounds), all of them at the north-east corner, x 160 to 178 um and y 53 to 65 um, on the horizontal layers; the router then took the double-spacing rule off a clock net and started another 30 rounds.
The placement's trial route already showed 4 overflowed edges there (2 in sch-flow-24).
After the second 30 rounds it ended with 2,783 overflowed edges (19 horizontal and 23 vertical at the worst gcell) and 818,077 um of wire, at -160.9 ps (TNS -58.2 ns) and hold -6.0 ps on those routes; it was not routed.

::

   violation type: Horizontal congestion
        comment: capacity:26 usage:28 overflow:2
        bbox = (176.7000, 63.8400) - (177.2700, 64.4100) on Layer -

The cells' own area fills 87.7% of the corner's region (x 160 to 182.7 um, y 50 to 70.2 um) in sch-flow-25 and 82.2% in sch-flow-24, against 52% over the block and 53.7% just west of it.
The write registers of slots 4 to 7 (BNK 2 and BNK 3, 435 cells in the region) sit there, fixed beside their pins for global placement, each holding twice its width, so that the corner carries four ports' registers and their selects.
.. image:: ../doc/images/imc_sch_place_sch_flow_25.png

sch-flow-25 placed (``make sch-image``; sch-flow-21's picture is kept as ``doc/images/imc_sch_place_sch_flow_21.png``): the write registers line the west, north and east edges, and the registers of the east end run into the logic of the round at the north-east corner.

The next run holds three times each register's width (``flow/imc_sch/place_pre.tcl``), which spreads the registers of each port over half as much again of the rows near its pins.

sch-flow-26
-----------

With each write register holding three times its width, the cells fill 77.5% of the north-east corner's region (87.7% in sch-flow-25).
The placement reads -70.5 ps (TNS -11.8 ns), and its trial route still ends with 4 overflowed edges.
The global route converges after 12 extra rounds, and its setup is the best of the rounds with exchanges:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              313183        224429           71.66%             0 /  0 /  0
   M4              377265        275143           72.93%             0 /  0 /  0
   M6              242254        172653           71.27%             0 /  0 /  0
   Total          1722447       1042703           60.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 723887 um

The worst path at the global route runs from ``u_alloc.slot_owner[25]`` into the link word of BNK 3's first write port (``g_slot[6].u_write.wr_link[19]``).

.. list-table::
   :header-rows: 1

   * - figure
     - sch-flow-22 (792dec5)
     - sch-flow-25 (208f04a)
     - sch-flow-26 (e0a011e)
   * - setup placed, SS
     - -113.4 ps, TNS -35.9 ns
     - -65.7 ps, TNS -13.8 ns
     - -70.5 ps, TNS -11.8 ns
   * - north-east corner's cell area
     -
     - 87.7%
     - 77.5%
   * - register arrivals at SS, tree estimate
     - 277.5 to 338.2 ps
     - 278.5 to 359.4 ps
     - 276.7 to 340.1 ps
   * - port registers from their mean, SS
     - -36.0 to +24.7 ps
     - -36.6 to +44.3 ps
     - -35.3 to +28.1 ps
   * - setup after the tree's repair
     - -130.1 ps
     - -95.6 ps
     - -96.6 ps
   * - hold buffers after the tree
     - 2,255
     - 2,188
     - 2,157
   * - setup at the global route, SS
     - -155.9 ps, TNS -65.1 ns
     - not converged
     - -110.7 ps, TNS -37.9 ns
   * - hold at the global route, FF
     - +5.3 ps
     - not converged
     - +8.3 ps
   * - overflow
     - 0
     - 2,783
     - 0
   * - wire length at the global route
     - 746,726 um
     - 818,077 um
     - 723,887 um

.. image:: ../doc/images/imc_sch_place.png

sch-flow-26 placed: the registers of the east end spread further along the north and east edges, and the corner holds less of the round's logic.

Detailed routing at ten threads took its eleven passes in 1 h 24 min (peak 23.3 GB), against 2 h 7 min in sch-flow-22, and left 102 violations (99 in sch-flow-22), with no antenna violation:

::

   violations after each pass: 47692 19248 17009 2630 715 330 224 169 148 129 102

``make sch-final SCH_ECO=0`` then took the routed block to GDS as it is, with the flow's final report on its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - sch-flow-22 (792dec5)
     - sch-flow-26 (e0a011e)
   * - setup at SS
     - -212.0 ps, TNS -102.3 ns, 1,033 endpoints
     - -187.8 ps, TNS -72.1 ns, 959 endpoints
   * - hold at FF
     - +0.3 ps
     - +0.6 ps
   * - slew violations
     - 382
     - 72
   * - route violations
     - 99
     - 102

The worst routed path runs from ``u_alloc.slot_owner[8]`` into ``g_slot[7].u_write.wr_link[19]``, the link word's end flag of BNK 3's second write port, whose value waits for the round's early ends.
The flow's own drop analysis reads 0.86% and 0.88%.
Its ECOs (``make sch-eco``), views and sign-off were not run, so neither were SCH's scan shift, the top on its views and flat timing.

.. image:: ../doc/images/imc_sch_route.png

sch-flow-26 routed (``make sch-route-image``; sch-flow-22's picture is kept as ``doc/images/imc_sch_route_sch_flow_22.png``).
