SCH's tree and global route (sch-flow-20)
=========================================

The build folder of sch-flow-19 was lost with its machine, so SCH was built again from synthesis at 19ba190, eight threads to placement and ten from the tree on.
BNK was not built again, since its inputs are unchanged since bnk-flow-17, and the top was not started.

Synthesis and placement repeat sch-flow-19: 45,681 cells, a worst path of 860.1 ps without wires (``u_alloc.has_ptr[1]`` into ``u_alloc.has_ptr[5]``, 26 cells, 35.4 ps of slack), and -138.6 ps placed (TNS -51.3 ns, worst into ``g_port[2].u_port.evt_copy_full``).

Tree
----

Setup repair after the tree now stops after 30 rounds (``CTS_REPAIR_ARGS``).
It took 582 s against 3,456 s in sch-flow-19 and ended at -155.3 ps against -160.1 ps after 300 rounds.
Hold repair then inserted 2,189 delay cells in 276 s.

::

   repair_timing -setup_margin 10 -hold_margin 12 -repair_tns 5 -setup -max_iterations 30 -verbose
       final |       0 |    1493 |       26 |      0 |    30 |    +0.0% | -155.256 |   -39862.6 |   -54951.1 |    931
   Took 582 seconds: repair_timing -setup_margin 10 -hold_margin 12 -repair_tns 5 -setup -max_iterations 30 -verbose
   [INFO RSZ-0032] Inserted 2189 hold buffers.

Global route
------------

The global route with the critical third of the nets on the layers of least resistance reads -315.3 ps (TNS -107.3 ns) with an overflow of 7 (sch-flow-19: -302.6 ps, -124.0 ns, 1).

::

   Total          1722603       1136151           65.96%             3 /  0 /  7
   tns max -107333.9
   worst slack max -315.3
   worst slack min -2.1

At that point 16,249 of the 55,351 driving pins lie on a failing path (29.4%), so the critical third covers the failing nets and a larger share is not needed.

The worst path runs from ``u_session.copy_enable[12]`` into ``u_alloc.has_ptr[2]``, both on the ungated branch.
Its launching leaf buffer drives 26 registers and arrives at 330.5 ps, while the capturing leaf buffer drives 17 and arrives at 271.5 ps, so the path loses 59 ps to skew inside one branch.
On the data side one OA211x2 of RVT drives a 22.9 fF net at 191.7 ps of slew and takes 113.3 ps.

::

   26   17.8   28.6   59.4  326.5 ^ clkbuf_leaf_143_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    1   22.9  191.7  113.3 1031.0 ^ _58435_/Y (OA211x2_ASAP7_75t_R)
   17   15.2   23.8   39.9 1212.9 ^ clkbuf_leaf_70_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                            -315.3   slack (VIOLATED)

Clock estimate against the global route
---------------------------------------

Every register's clock arrival at SS on the global route's parasitics was set against its arrival with each clock wire estimate, by branch (a trial script outside the flow, on sch-flow-20's tree).
With the flow's M5 figures the estimate is early by 14.5 ps on the ungated branch and by 2.0 to 25.4 ps on the write-port branches, so the branches keep their order, and the gated write-port branches arrive 11 to 35 ps after the ungated one on the route too.
The clock estimate is therefore not the cause of the skew on the worst paths, and it stays as it is.

.. list-table:: error of the estimated arrival against the global route, SS, mean of each branch (ps)
   :header-rows: 1

   * - clock wire estimate
     - all registers
     - ungated branch
     - write-port branches
     - take branches
   * - M5 (the flow)
     - -12.9
     - -14.5
     - -25.4 to -2.0
     - -9.2 to -8.3
   * - M3
     - -6.8
     - -9.7
     - -15.9 to +6.3
     - -5.1 to -2.7
   * - 30 ohm/um, 0.190 fF/um
     - +3.0
     - -0.3
     - -5.5 to +15.4
     - +6.1 to +8.7
   * - 43 ohm/um, 0.200 fF/um
     - +21.5
     - +16.5
     - +17.6 to +36.5
     - +23.1 to +28.4
   * - 77 ohm/um, 0.160 fF/um
     - +37.6
     - +30.6
     - +39.3 to +61.7
     - +33.5 to +43.7

30 ohm/um and 0.190 fF/um read the mean within 3 ps, but the spread between branches is the same as with M5, and the routed block's extraction (``make clock-rc-fit-imc_sch``) decides the estimate, as it did for the top.

Repair at the global route
--------------------------

A trial from sch-flow-20's tree (sch-grt-20b, three threads) repaired setup on the global route's parasitics with the flow's margin (10 ps, the worst 5% of the endpoints, at most 60 rounds) and then routed the changed nets again incrementally.
The repair took 43 min to reach -278.2 ps (TNS -72.2 ns), and the incremental route 33 min more, after which the block read -282.4 ps (TNS -97.6 ns).
The 33 ps that this buys are less than the skew on the worst path, and the routed block's ECO repairs on extracted parasitics, so the flow does not repair at the global route.

::

       final |       0 |    1093 |       40 |      0 |    34 |    +0.1% | -278.212 |   -72194.1 |   -97176.2 |   1109
   EXP after incremental route
   tns max -97627.7
   worst slack max -282.4

Smaller leaf clusters
---------------------

The tree builder chose clusters of up to 20 registers within 50 um for the ungated branch, and its leaf buffers drive 17 to 26 registers.
A trial from sch-flow-20's placement (sch-cts-20c, four threads) built the tree with clusters of at most 12 registers within 25 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), which gave 363 leaf clusters in place of 201.
The tree's own estimate improved, but the global route did not:

.. list-table::
   :header-rows: 1

   * - figure
     - sch-flow-20
     - sch-cts-20c
   * - register arrivals at SS, tree estimate
     - 279.8 to 378.8 ps
     - 283.3 to 349.7 ps
   * - port registers from their mean, tree estimate
     - -37.3 to +61.7 ps
     - -35.2 to +27.0 ps
   * - setup after the tree's repair
     - -155.3 ps
     - -154.9 ps
   * - hold buffers after the tree
     - 2,189
     - 2,244
   * - setup at the global route, SS
     - -315.3 ps, TNS -107.3 ns
     - -309.9 ps, TNS -123.8 ns
   * - hold at the global route, FF
     - -2.1 ps
     - -22.7 ps
   * - overflow
     - 7
     - 8

Its worst path, from ``u_alloc.chain_rank[16]`` into ``g_slot[0].u_write.wr_link[4]``, still loses 61 ps to skew, behind a tree buffer that drives 53.1 fF, so the flow keeps the builder's own clusters.

Detailed route
--------------

sch-flow-20's detailed route ran at ten threads on its guides, with 21 to 22.5 GB, and was stopped in its fourth pass when the work landed:

.. list-table::
   :header-rows: 1

   * - pass
     - minutes
     - violations after it
   * - 0
     - 31
     - 60,390
   * - 1
     - 44
     - 25,683
   * - 2
     - 41
     - 24,157

At 40 minutes a pass its ten passes would take about six hours, and the ECO's 24-pass route more, against 80 minutes for the ten passes of sch-flow-17's route at ten threads, which ended at 77 violations (its first pass left 52,291 in a run at six threads).
The global route of sch-flow-17 had no overflow, while sch-flow-20's has 7, every one of them on the horizontal layers at x = 96.9 to 100.3 um, the middle of the block, where the write data of BNK 2 and BNK 3 (``b2_wr*_data``, ``b3_wr*_data``) cross the allocation logic.
The placement of the write data explains the crossing (``4_cts.odb``, cell origins):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - x (um)
     - median x (um)
   * - ingress pins ``ing_data``
     - 1,024 pins
     - 25.3 to 129.3, south edge
     -
   * - take registers ``g_take[0..3].data``
     - 1,024
     - 9.7 to 132.1
     - 36.2 to 64.7
   * - write data of slots 0 to 3 (BNK 0 and BNK 1)
     - 1,024
     - 1.2 to 59.8
     - 4.3 to 21.4
   * - write data of slots 4 to 7 (BNK 2 and BNK 3)
     - 1,024
     - 22.3 to 181.3
     - 62.6 to 64.3
   * - write data pins of BNK 2, north edge, and of BNK 3, east edge
     - 1,024 pins
     - 122 to 184
     -
   * - ``u_alloc``
     - 496 cells
     - 13.4 to 161.3
     - 123.3

Each write-data register of slots 4 to 7 takes a four-way choice among the take registers, so the placer pulls it west beside them, and its 1,024 output nets then run east across the block to BNK 2's and BNK 3's pins, through the allocation logic.
SCH's route therefore does not fit a session as the block is placed now, and the east-bound write data is the next work, ahead of its timing.

.. image:: ../doc/images/imc_sch_place_sch_flow_20.png

The placed block (``make sch-image`` on sch-flow-20, registers blue, buffers green, other logic orange) shows the logic densest in the upper middle, where six of the seven overflowed edges lie (y = 44 to 71 um).

Not done
--------

SCH's detailed route, its ECOs, views and sign-off, the top on those views, flat timing and the budget record were not run on the new round.
The clock estimate was compared with the global route and not with an extraction, since no routed SCH of the new round exists.
