Slack from stage to stage
=========================

BNK went from +72.2 ps placed to -164.3 ps signed off in earlier builds, and SCH from -2.4 ps to -215.7 ps, so an idea judged at placement said little about the routed block.
Every endpoint's worst setup slack at SS and hold slack at FF is now written at each stage (``make slack-LEVEL-STAGE``; the global route stage and the ECO's extraction write their own tables) and two stages are set side by side with ``scripts/slack_compare.py``.

Tree to global route
--------------------

sch-flow-17 (RTL after review row P1, 4 threads to the tree, 6 for the global route) lost 270 ps between the tree stage and the global route, on the same cells and clock tree:

.. list-table:: SCH, the worst endpoints at the global route (ps)
   :header-rows: 1

   * - endpoint
     - tree stage
     - global route
   * - ``b2_wr1_data[50]``
     - +114.7
     - -286.8
   * - ``b1_wr1_index[5]``
     - +44.0
     - -226.7
   * - ``g_slot[0].u_write.wr_link[8]``
     - +21.7
     - -161.0
   * - ``u_alloc.slot_owner[4]``
     - +8.1
     - -130.6
   * - ``u_alloc.has_ptr[0]``
     - -3.3
     - -130.2

Over all 25,597 endpoints the setup change was -126.9 ps at the 1st percentile, -97.5 ps at the 5th and -15.9 ps at the median.
The layer RC that the global route used is not the cause: weighted by each layer's share of the routed demand, it is 28.8 ohm and 0.175 fF per um, a little below the platform's estimate of 32.3 ohm and 0.173 fF.
The paths show single wires of a few hundred um taking most of the loss::

   u_alloc.slot_owner[46] -> g_slot[0].u_write.wr_link[8], global route, SS
   place13346/Y (BUFx6f)   fanout 4, 32.2 fF   21.7 ps
   _52529_/Y (OA211x2)                        184.8 ps   (wire and cell)
   place10775/Y (BUFx10)   fanout 1, 39.5 fF   29.5 ps
   wr_link[8] D                                80.7 ps   (wire)
   slack -161.0

The router places a net by congestion alone unless told which nets are critical.
With ``-critical_nets_percentage 10 -resistance_aware`` the global route puts the most critical tenth of the nets on the layers of least resistance:

.. list-table:: SCH global route on sch-flow-17's tree (ps)
   :header-rows: 1

   * - figure
     - default layers
     - critical nets on low-resistance layers
   * - setup WNS and TNS at SS
     - -286.8, -30,370
     - -57.4, -7,631
   * - hold WNS at FF
     - -9.3
     - +3.6
   * - overflow
     - 0
     - 0
   * - runtime at 5 or 6 threads
     - 10 min
     - 13 min

The worst endpoints now lose 31 to 62 ps from the tree stage (``g_slot[3].u_write.wr_link[31]`` +2.5 to -57.4 ps, ``u_alloc.has_ptr[7]`` -5.3 to -51.8 ps).
SCH's global route takes these settings from now on.

The same settings on bnk-flow-14's tree (bnk-grt-14b, 4 threads) took BNK's global route from -127.0 ps (TNS -6,222 ps) to -87.4 ps (TNS -4,701 ps) and hold from -24.0 to -18.7 ps, with the same 72 overflowed edges; BNK's global route takes them too.
bnk-flow-14 itself was routed on the default layers.

BNK's tree-to-route change in bnk-flow-14 (default layers): setup -85.0 ps at the 1st percentile and -5.0 ps at the median, hold -38.1 ps at the 1st percentile and -20.5 ps at the 5th.
Its worst endpoints are the free lists' new ``available_q`` register (+28.1 to -127.0 ps) and bank 0's register-file write data (+134 to -83 ps), which synthesis feeds from one ``write_index`` register merged from the four banks' copies, so one driver reaches all four banks.

Hold margins
------------

The same tables set the hold margins after the tree (specification, Clock trees).
Of the endpoints within 40 ps of a hold miss at the tree stage, the global route took these shares further than a margin:

.. list-table::
   :header-rows: 1

   * - margin
     - BNK (bnk-flow-14, 5,297 endpoints)
     - SCH (sch-flow-17, 9,832 endpoints)
   * - 8 ps
     - 10.8%
     - 2.8%
   * - 12 ps
     - 7.5%
     - 1.4%
   * - 20 ps
     - 2.1%
     - 0.4%
   * - 25 ps
     - 1.4%
     - 0.1%

BNK keeps 20 ps and SCH 12 ps; the ECO on the routed block repairs what routing takes beyond them.

Global route to the extracted block
-----------------------------------

bnk-flow-14 was routed in 35.5 minutes at 8 threads (0 violations, 23.0 GB at its peak), and the ECO's first step extracted it and wrote its table before any repair.
From the global route (default layers) to the extracted block, setup changed by -50.2 ps at the 1st percentile, -34.1 ps at the 5th and +0.8 ps at the median, and hold by -19.3 ps and -13.6 ps.
The routed block read -158.4 ps (TNS -17,671 ps) and hold -29.1 ps at FF, against -127.0 ps and -24.0 ps at its global route; the worst endpoints were the same, ``available_q`` of bank 3 (-127.0 to -158.4 ps), the register-file write data of bank 0 (about -83 to -107 ps) and memory write data (``wd_in``, 35 to 70 ps worse than at the global route).
From the tree stage to the extracted block, 4.9% of BNK's endpoints within 40 ps of a hold miss lost more than its 20 ps margin, 1.8% more than 30 ps.

The register-file write data of all four banks came from one ``write_index`` register, since synthesis merged the four banks' identical copies; each bank now loads its own only on its own frees, which synthesis keeps apart (32 registers in a scratch synthesis, 143 cells more).

SCH's detailed route on these guides (sch-route-17, 6 threads) ended its first pass with 52,291 violations, against 56,302 in sch-flow-15, and was stopped in its second pass when this work landed; whether SCH's south-west corner now converges is not known yet.
