SCH's tree with buffered wires and small leaf clusters (sch-flow-22)
=====================================================================

sch-flow-22 was built from synthesis on a new machine, to placement at 395e599 and from the tree on at 792dec5 (whose tree settings are the only flow change between them), with an empty build folder, at eight threads to placement and ten from the tree on.
Its synthesis and placement repeat sch-flow-21's exactly (45,681 cells, placed -113.4 ps, TNS -35.9 ns, the same worst endpoint ``g_slot[2].u_write.wr_link[31]``), so the placement picture of runs/layout_19.rst stands for it.
BNK was built again beside it at four threads (bnk-flow-18).

Tree
----

In sch-flow-21 the worst path at the global route lost 61 ps to skew between two leaf buffers of the ungated branch (runs/layout_19.rst).
On its placement the stock tree shows why: the level-four and leaf buffers of one branch drive 9 to 17 sinks, with delays of 34.5 to 47.4 ps at level four and 31.7 to 41.5 ps at the leaves, so two registers of one branch arrive up to 48 ps apart before derating.

Five trees were built on sch-flow-21's repaired placement and timed before any repair, with placement parasitics at SS (trial script outside the repository, two threads each):

.. list-table::
   :header-rows: 1

   * - trial
     - tree options beside the flow's
     - ungated registers, ps
     - port registers from their mean, ps
     - setup before repair
     - TNS
   * - sch-cts-22a
     - none (sch-flow-21's tree)
     - 302.5 to 342.8
     -
     - -161.3 ps
     - -56.4 ns
   * - sch-cts-22b
     - ``-balance_levels``
     - the same tree as 22a
     -
     - -161.3 ps
     - -56.4 ns
   * - sch-cts-22c
     - buffers every 30 um
     - 271.7 to 306.0
     - -34.4 to +29.3
     - -146.3 ps
     - -59.5 ns
   * - sch-cts-22d
     - buffers every 30 um, leaf clusters of at most 12 sinks within 20 um
     - 277.5 to 321.2
     - -36.0 to +24.7
     - -135.9 ps
     - -54.7 ns
   * - sch-cts-22e
     - buffers every 30 um replaced by 50 um
     - 301.3 to 329.7
     - -25.5 to +27.3
     - -166.1 ps
     - -57.0 ns

The flow takes 22d (``CTS_BUF_DISTANCE``, ``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER`` in ``flow/imc_sch/config.mk``).
It has 904 clock buffers against 730, and its port registers stay inside the sign-off bar of 47.15 ps from their mean at SS.
Leaf clusters of at most 12 within 25 um without the buffered wires were tried on sch-flow-20 (sch-cts-20c, runs/layout_18.rst) and lost TNS at the global route.

Tree and global route in the flow
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - sch-flow-21
     - sch-flow-22
   * - register arrivals at SS, tree estimate
     - 302.6 to 351.1 ps
     - 277.5 to 338.2 ps
   * - port registers from their mean, SS
     - -26.1 to +22.0 ps
     - -36.0 to +24.7 ps
   * - setup after the tree's repair (30 rounds)
     - -144.7 ps
     - -130.1 ps
   * - hold buffers after the tree
     - 2,263
     - 2,255
   * - cells after the tree
     - 56,118
     - 56,282
   * - setup at the global route, SS
     - -170.9 ps, TNS -74.4 ns
     - -155.9 ps, TNS -65.1 ns
   * - hold at the global route, FF
     - -2.3 ps
     - +5.3 ps
   * - overflow
     - 0
     - 0
   * - wire length at the global route
     - 737,787 um
     - 746,726 um

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              313521        224684           71.66%             0 /  0 /  0
   M4              377265        279289           74.03%             0 /  0 /  0
   M6              242254        175285           72.36%             0 /  0 /  0
   Total          1722785       1076639           62.49%             0 /  0 /  0

The worst path at the global route runs from ``u_alloc.slot_owner[18]`` into ``u_alloc.slot_owner[55]`` through the allocation round.
Its launching register arrives at 306.9 ps and its capturing one at 245.8 ps, with 25.0 ps of the difference given back as common path pessimism, so it loses 36 ps to skew (61 ps in sch-flow-21).
Both branches part below level four: the launching level-five buffer drives ten leaves on 37.6 fF and the capturing one seven on 17.2 fF, which is most of what is left.

BNK built again (bnk-flow-18)
-----------------------------

BNK's RTL and flow are unchanged since bnk-flow-16, and bnk-flow-18 rebuilt it from synthesis at four threads on the new machine (bnk-flow-16 and bnk-flow-17 ran at eight), in 3 h 17 min beside SCH.

.. list-table::
   :header-rows: 1

   * - figure
     - bnk-flow-18
   * - hold buffers after the tree
     - 3,637
   * - overflow at the global route
     - 0 (926,295 um of wire)
   * - detailed route
     - 0 violations after 1 h 47 min, 19.7 GB at its peak
   * - setup after the route, before the threshold voltage ECO
     - -83.7 ps
   * - final report after the ECO (584 cells swapped)
     - setup -29.0 ps (TNS -0.62 ns), hold -1.4 ps

The flow's final report of the eight-thread runs read -27.3 ps and -0.6 ps, so the four-thread route differs in detail and not in kind.
``signoff run signoff/imc_bnk.toml`` on bnk-flow-18 (at 7e46e63, 27 min at ten jobs) reads SIGNOFF OPEN with 26 checks passed and ir, slack and electrical open, as bnk-flow-17 did:

::

   fail setup/func/SS: -0.037317 ns (at least 0), wr0_data[126] to wr0_data_q[126]$_DFF_P_/D; 118 of 14659 endpoints miss, by 1.33 ns in all
   fail hold/func/FF: -0.001362 ns (at least 0), ... 3 of 14659 endpoints miss, by 0.002343 ns in all
   fail slew/func/SS: 134 pins over; worst g_bank[3].u_bank.g_entry[0].u_gate.u_icg/SE 0.5302 ns (at most 0.32)
   fail drop/VDD: 0.59971 % (at most 0.5), 4.2 mV at g_bank[2].u_free_list.u_fifo.u_macro (54.886, 214.8)
   fail drop/VSS: 0.58714 % (at most 0.5), 4.11 mV at g_bank[0].u_free_list.u_fifo.u_macro (54.886, 115.44)

Against bnk-flow-17 (-34.0 ps on 112 endpoints, hold -0.6 ps on 2, 103 slew pins at 0.510 ns) the four-thread build is a few picoseconds worse in each, with the same worst endpoints, so the README keeps bnk-flow-17 as BNK's signed-off figures.

Detailed route
--------------

sch-flow-22's detailed route ran at ten threads on its guides, beside the BNK flow at four threads and a CI check, at up to 23.0 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - sch-flow-21, violations
     - time
     - sch-flow-22, violations
     - time
   * - 0
     - 48,772
     - 31 min
     - 50,430
     - 22 min
   * - 1
     - 19,034
     - 34 min
     - 20,622
     - 29 min
   * - 2
     - 17,528
     - 31 min
     - 18,209
     - 25 min
   * - 3
     - 2,848
     - 24 min
     - 2,948
     - 16 min
   * - 4
     - 969
     - 12 min
     - 1,115
     - 8 min
   * - 5 to 9
     - 530 to 183
     - 39 min
     - 626 to 173
     - 22 min
   * - 10
     - not reached
     -
     - 99
     - 7 min

The route ended after 2 h 7 min with 99 violations (48 end-of-line keep-outs, 21 shorts, 15 metal spacing, 12 end-of-line spacing, 2 cut spacing and 1 cut short) and no antenna violation in its two checks.
The timing ECO and its route again, which cleared sch-flow-17's violations, take about another two hours at this size and were not run.

``make sch-final SCH_ECO=0`` took the routed block to GDS as it is, with the flow's final report on its extracted parasitics:

::

   finish report_wns
   wns max -212.03
   finish report_tns
   tns max -102301.53
   setup violation count 1033
   hold violation count 0
   max slew violation count 382

Setup reads 56 ps worse than at the global route (-155.9 ps) and hold is met at FF (+0.3 ps).
The worst path runs from ``u_alloc.slot_owner[7]`` into ``u_alloc.has_ptr[5]``.
sch-flow-17, on the round before the exchanges, read -57.4 ps at its global route and was signed off at -96.6 ps after its two ECOs, so the same ECOs on sch-flow-22 are not expected to reach the sign-off figure of sch-flow-17.

.. image:: ../doc/images/imc_sch_route_sch_flow_22.png

The routed block (``make sch-route-image``; sch-flow-17's picture is kept as ``doc/images/imc_sch_route_sch_flow_17.png``) shows the write registers along the west, north and east edges and the take registers along the south edge, as placed.

The round with the displacement rules (sch-flow-23)
---------------------------------------------------

sch-flow-23 lays out the allocation round with the displacement rules (6e20007, runs/sustained_allocation.rst) in the same flow, at four threads.
Its synthesis has 46,560 cells against 45,681.
A copy placed at eight threads (sch-place-23b) gave the same figures to the picosecond, so the difference below comes from the netlist and not from the thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - sch-flow-22
     - sch-flow-23
   * - placed, ideal clock
     - -113.4 ps, TNS -35.9 ns
     - -159.9 ps, TNS -72.1 ns
   * - register arrivals at SS, tree estimate
     - 277.5 to 338.2 ps
     - 266.2 to 341.8 ps
   * - port registers from their mean, SS
     - -36.0 to +24.7 ps
     - -31.5 to +25.2 ps
   * - setup after the tree's repair
     - -130.1 ps
     - -185.5 ps
   * - hold buffers after the tree
     - 2,255
     - 2,165

Its global route did not converge and was stopped after 60 extra rounds: every fifth round's report held 587 to 662 overflowed gcells, 533 of the last report's 619 at x above 160 um and y from 51 to 71 um, the north-east corner where BNK 3's write ports leave (374 horizontal, 245 vertical).
sch-flow-22's reports held 44, 16, 4 and 1 and then none.
The placement's trial route already showed it: 14 overflowed edges and 713,669 um of wire against 2 and 691,219 um.

The worst endpoints after placement are the write links and ``has_ptr`` as before, and the new terms of the mover's targets (the BNK test, the quiet test and the order of keys for originals) lie on the paths from the slot owners through the mover's targets into them.
A synthesis timed without wires put the round at 845.2 ps against 860.1 ps, so that figure did not foresee the placed result, and the placed figure is the one this record goes by.
The rules' cost in timing and routing room is open: their terms must come off the path of the mover's targets, and the north-east corner must be made to route, before this round can be laid out to sign-off.

Not done
--------

sch-flow-22 was not given its ECOs, views or sign-off, and the top was not built on it, because the displacement rules change SCH's netlist again.
BNK's views were written from bnk-flow-18 (``make bnk-views``) for the top's next build.
