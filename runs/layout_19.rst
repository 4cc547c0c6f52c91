SCH's write registers at their pins (sch-flow-21)
=================================================

sch-flow-20's global route kept seven overflowed edges in the block's upper middle, where the write data of BNK 2 and BNK 3 crossed from registers placed beside the take registers to pins 60 to 120 um further east (runs/layout_18.rst).
Each write-port register now sits beside its pin.
``flow/imc_sch/place_pre.tcl`` finds the register behind every ``b*_wr*`` port (through its output inverter), places it on the nearest free row site with twice its width kept clear, so that its inverter and data select can sit beside it, and fixes it for global placement.
``flow/imc_sch/place_post.tcl`` releases the registers after global placement, so that repair and legalization may move them.
This is the plan's "registers at the pins" for ``b0_*`` and ``b3_*`` (specification, Floorplan), applied to all four write groups.

sch-flow-21 was built at 6bf2016 from synthesis (45,681 cells, the same netlist as sch-flow-20), at eight threads to placement and ten from the tree on.
BNK and the top were not built.

::

   [INFO FLW-0952] 2320 write registers fixed at their pins, 72 write port bits constant
   [INFO FLW-0953] 2320 write registers released

Placement
---------

The 72 constant bits are the link word's reserved field, which ties drive.
After placement the registers of slots 4 to 7 lie at a median x of 161.6 to 178.0 um (62.6 to 64.3 um in sch-flow-20), and the take registers stay near the ingress pins at the south edge (median x 35.2 to 72.2 um, y 8.1 to 11.3 um), so the east-bound data now crosses the block on the take registers' nets to the data selects.

.. image:: ../doc/images/imc_sch_place_sch_flow_21.png

The placed block (``make sch-image``, registers blue, buffers green, other logic orange) shows the write registers in bands along the west edge, the north edge's two pin groups and the east edge, and the take registers along the south edge.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - sch-flow-20
     - sch-flow-21
   * - placed, ideal clock (``3_7_place_timing.rpt``)
     - -138.6 ps, TNS -51.3 ns
     - -113.4 ps, TNS -35.9 ns
   * - repair after placement
     - 1,167 s
     - 1,832 s
   * - global route of the placed block, ideal clock (trial)
     - -223.3 ps, TNS -95.1 ns, 60.59% used
     - -164.1 ps, TNS -67.3 ns, 58.54% used
   * - register arrivals at SS, tree estimate
     - 279.8 to 378.8 ps
     - 302.6 to 351.1 ps
   * - port registers from their mean, SS
     - -37.3 to +61.7 ps
     - -26.1 to +22.0 ps
   * - setup after the tree's repair (30 rounds)
     - -155.3 ps
     - -144.7 ps
   * - hold buffers after the tree
     - 2,189
     - 2,263
   * - cells after the tree
     - 55,351
     - 56,118
   * - setup at the global route, SS
     - -315.3 ps, TNS -107.3 ns
     - -170.9 ps, TNS -74.4 ns
   * - hold at the global route, FF
     - -2.1 ps
     - -2.3 ps
   * - overflow
     - 7
     - 0
   * - wire length at the global route
     - 783,038 um
     - 737,787 um

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              313523        222547           70.98%             0 /  0 /  0
   M4              377265        276712           73.35%             0 /  0 /  0
   M6              242254        173757           71.73%             0 /  0 /  0
   Total          1722787       1064172           61.77%             0 /  0 /  0

The worst path at the global route runs from ``cell_valid[1]`` into ``u_alloc.slot_owner[18]`` through 33 cells of the allocation round.
Its launching leaf buffer drives 23 registers and arrives at 333.1 ps, while the capturing one drives 14 and arrives at 272.0 ps, so it still loses 61 ps to skew inside the ungated branch, as sch-flow-20's worst path did.
After placement and after the tree's repair the worst endpoint was a parity bit of a write link (``g_slot[2].u_write.wr_link[31]`` and ``g_slot[1].u_write.wr_link[31]``), whose register now sits at its pin, far from the round. At the global route the round's own registers lead again.

A trial fixed only the 2,048 write-data registers and left the link, bank, index and valid registers free.
It placed at -125.6 ps (TNS -41.9 ns, worst after repair into ``u_alloc.has_ptr[0]``), against -113.4 ps (TNS -35.9 ns) with every write register fixed, so the flow fixes them all.

Detailed route
--------------

sch-flow-21's detailed route ran at ten threads on its guides, beside a CI check of four threads for its first three passes, at up to 22.9 GB (sch-flow-20 was stopped in its fourth pass):

.. list-table::
   :header-rows: 1

   * - pass
     - sch-flow-20, violations
     - time
     - sch-flow-21, violations
     - time
   * - 0
     - 60,390
     - 31 min
     - 48,772
     - 31 min
   * - 1
     - 25,683
     - 44 min
     - 19,034
     - 34 min
   * - 2
     - 24,157
     - 41 min
     - 17,528
     - 31 min
   * - 3
     -
     -
     - 2,848
     - 24 min
   * - 4
     -
     -
     - 969
     - 12 min
   * - 5
     -
     -
     - 530
     - 9 min
   * - 6
     -
     -
     - 386
     - 6 min
   * - 7
     -
     -
     - 260
     - 7 min
   * - 8
     -
     -
     - 204
     - 8 min
   * - 9
     -
     -
     - 183
     - 8 min

The ten passes took 2 h 51 min and left 183 violations, against 77 left by sch-flow-17's route, which its ECO's route again cleared.
The antenna rounds were still running when this record was written, and the timing ECO and its route again were not started.

Not done
--------

sch-flow-21 is a layout of the flow change on the allocation round of 6bf2016.
Its antenna rounds, ECOs, views and sign-off, and the top on them, were not finished, and the round's depth and the skew inside the ungated branch remain the causes of its setup misses.
