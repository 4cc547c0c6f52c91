Top with the slew limit and the 12 ps hold margin: top-flow-15 routed and signed off
====================================================================================

top-flow-15 is the top built from synthesis at 2e7f3a1 on the views of bnk-flow-15 and sch-flow-17, with the constraints that set the specification's slew limit on every pin, take setup from the scan inputs in mode shift alone, and a hold margin of 12 ps after the tree (runs/top_flow_14.rst).
Its global route was recorded there.
Detailed routing, the final stages and GDS ran at e13ba3c, whose flow files for these stages are those of 2e7f3a1, and the block was signed off with --record and, in a run of its own, with --release.
Its flat timing (flat-18) read the routed databases of all three levels.

Route
-----

Detailed routing at 4 threads started from 13,962 violations after its first pass and stopped at its limit of 64 passes with 2, in 2 h 37 min and 20.8 GB at its peak (top-flow-14: none after 2 h 0 min, 16.8 GB).
Both are at partition pins:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_bnk0 net:hdr_data\[1836\]
     bbox = (10.3070, 259.8240) - (10.3680, 259.8480) on Layer M4
   violation type: Short
     srcs: inst:u_sch net:net10288
     bbox = (362.1010, 48.7040) - (362.1040, 48.7360) on Layer M6

``net10288`` joins a placement buffer at (435.9, 81.9) um to ``u_sch/b3_fp_level[1]`` on SCH's east edge, and the short is a 3 nm overlap of its wire with SCH's obstruction beside the pin.
The count fell slowly in the last passes (31 after pass 5, 13 after 20, 9 after 40, 4 after 60).
Further passes on the routed block (``flow/scripts/route_resume.tcl``, five passes) began a new first pass over the whole block, stopped on DRT-1231 at ``u_counters.g_session_kind[0].g_session[14].count[19]/SE``, cleared that net and began again; it was stopped after 45 min to free the machine for sign-off, and the final stages ran on the block with the two violations.

Sign-off
--------

.. list-table:: Top sign-off (ps, mode func unless named)
   :header-rows: 1

   * - item
     - top-flow-14
     - top-flow-15
   * - setup at SS
     - -179.7 on 298 endpoints (16.3 ns), worst ``scan_in[1]`` into ``u_bnk0``
     - -83.4 on 414 endpoints (16.04 ns), worst ``dsc_ready[2]`` into ``g_dsc[2].u_lane.out_data[36]``
   * - hold at FF
     - -11.4 on 28 endpoints, ``dsc_ready[2]``
     - -27.4 on 5 endpoints, ``dsc_ready[0]`` into ``g_dsc[0].u_lane.out_valid``
   * - slew
     - 17 pins at SS (0.3725 ns), 51 at FF
     - 18 pins at SS (0.3852 ns at ``wire10721/A``), 34 at FF
   * - port buffers
     - ``scan_out[21]`` meets its last flop directly
     - passes
   * - port-register skew at SS
     - 54.9, 312 of 3,428 over
     - 59.6, 325 of 3,426 over, worst ``g_egress[2].u_egress.rd_data[167]`` at 631.4 against a mean of 691.0
   * - static drop
     - 4.57% VDD, 4.86% VSS
     - 4.50% VDD (31.5 mV at ``u_bnk1_clock_buffer_0``, 271.674, 1.35 um), 4.86% VSS (34 mV at the node of ``u_sch``)
   * - routing
     - passes
     - 2 violations, as above
   * - LVS
     - passes
     - passes
   * - crossings
     - passes
     - 20 unlisted crossings from ``scan_in`` into the partitions' scan inputs

The verdict was SIGNOFF FAIL with 23 checks passed, among them DRC (418 of the die's 2,090 windows), LVS with both partitions merged, parasitics, equivalence, gatesim, mutants and the planted faults; routing and crossings failed, and slack, ir, clocks, electrical and levels were open.
The levels check read the newest report of each partition in the build folder, which were their --release runs on the same databases (SIGNOFF FAIL on their open rows alone: BNK 26 checks passed, SCH 25).
Power is 724.0 mW, and the figures of runs/signoff.csv are from this run.
The run with --release on the same database ended in SIGNOFF FAIL with 24 checks passed (crossings and routing failed as above, and every open row fails there).

The scan inputs' paths into ``u_bnk0``, which led top-flow-14, are gone from mode func, and the nets between partitions are now buffered (858 nets at global placement), so the worst paths are the descriptor lanes.
``dsc_ready`` has no register at the top (review row R2) and its input delay counts from a reference register of the top's tree.
At FF that register (``u_hdr_east.out_data[106]``) is clocked at 394 ps and the lane's ``out_valid`` register at 477 ps, so the path from the pin must take 83 ps more than the reference's own clock to meet hold, and the 12 ps margin left it 27.4 ps short.
At SS the reference (``g_dsc[4].u_lane.read_select[7]``) is clocked at 746.0 ps and ``g_dsc[2].u_lane.out_data[36]`` at 629.3 ps, 117 ps earlier, and the stem carries a hold delay cell of 126 ps, so setup misses by 83.4 ps.
Both misses come from the spread of the top's own registers against the register that the constraints choose near their mean, and not from the lane logic.

The crossing search takes an input that has a false path in a mode as asynchronous there, and the constraints now give the scan inputs no setup in mode func.
The top's configuration now lists them as static in mode func with that reason, and a run of the crossings check alone on the same database passes (10 of 10 items).

Flat timing, flat-18
--------------------

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - session
     - flat-17 (top-flow-14)
     - flat-18 (top-flow-15)
   * - func, SS, setup
     - -462.2 (TNS -44.0 ns), ``b3_*`` into ``u_bnk3``
     - -106.9 (TNS -27.5 ns), ``b3_*`` into ``u_bnk3`` ``wr0_*``
   * - func, FF, hold
     - -11.4
     - -27.4, ``dsc_ready``
   * - shift, SS
     - passes
     - passes
   * - shift, FF, hold
     - -9.7
     - -20.7

Every net was annotated, and no endpoint was unconstrained.
Buffering the nets between partitions took the outer write port from -462.2 to -106.9 ps. ``u_bnk3``'s ``wr0_*`` inputs now see 533 ps outside BNK against their budget of 550 ps (668 ps in flat-17), and SCH's ``b3_*`` outputs see 758 ps outside SCH against 550 ps (1,188 ps). The BNK side sees less than its budget outside and the SCH side more, and BNK's own sign-off misses on the same write-port inputs (-37.3 ps), whose stems carry two hold delay cells of 262 ps at SS in all (runs/budget_table.rst).
Inside the partitions the BNK copies miss setup by 21.1 ps on 9 endpoints each and hold by their own 2.0 ps, and SCH by its own 1.4 ps.
The partitions' mean register arrivals are 695.6 to 702.9 ps and the top's 691.0 ps, within 12 ps (flat-17: 679.4 to 707.3 ps).

Not done
--------

The two routing violations were not cleared, and no pass was rerun with another setting.
The drop at the partitions' supply pins, review rows S2 and S3 (one trunk and one common arrival) and S4 (SCH's ``b0_*`` and ``b3_*`` pins) are open.
