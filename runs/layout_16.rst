Layout after the allocation change (bnk-flow-16)
=================================================

Every level is laid out again for the allocation round of the sustained-run fix (runs/sustained_allocation.rst) and for mode ``shift``, which now times ``scan_en`` from its input delay at the shift period at every level instead of holding it at 1.
The layout is built by ``make signoff``, whose steps are keyed on the content of the files they read, so BNK (whose RTL, constraints for the flow and scripts are unchanged by the allocation change) was built first, at 16cff30, and is not built again at later commits.

BNK
---

bnk-flow-16 ran from synthesis to GDS at 8 threads in 126 min and repeats bnk-flow-15's netlist and tree exactly: 3,637 hold buffers after the tree, 37,070 cells, global route without overflow, detailed route to 0 violations in 48 min at 20.9 GB, and the final report after the threshold voltage ECO at -27.3 ps.

::

   [INFO RSZ-0032] Inserted 3637 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0965] 581 cells change threshold voltage
   worst slack max -27.27

Its sign-off (``signoff run signoff/imc_bnk.toml``) ended in SIGNOFF FAIL with 25 checks passed and ir, slack and electrical open, failing only the record check: mode ``shift`` now times 37,150 endpoints (30,734 before) with 3 exceptions (4 before, the case analysis on ``scan_en`` gone).
The record was renewed with ``--only timing --record``.

.. list-table::
   :header-rows: 1

   * - figure
     - bnk-flow-15 (its sign-off)
     - bnk-flow-16
   * - setup at SS
     - -37.3 ps, 117 endpoints
     - -34.0 ps, 112 endpoints (1.20 ns)
   * - hold at FF
     - -2.0 ps, 6 endpoints
     - -0.6 ps, 2 endpoints, in modes func and shift
   * - slew over 0.32 ns at SS
     - 134 pins, 0.530 ns
     - 103 pins, 0.510 ns, the same scan-enable pins of bank 3's staging-entry clock gates
   * - drop VDD / VSS
     - 0.60% / 0.59%
     - 0.60% / 0.59%

Mode ``shift`` passes setup and hold at BNK with ``scan_en`` timed, apart from the two hold misses that it shares with mode ``func``.
SCH and the top follow on this BNK's views.

Scan chains
-----------

``scripts/scan_shift.py --level imc_bnk`` on bnk-flow-16's final netlist traced and shifted BNK's four chains, and each flushed at its traced length.
The same check rejected a copy with one SI of chain 1 left open.

::

   chain    clock  flops  shift inversion  result
       0      clk   1600   1600      even  PASS
       1      clk   1601   1601       odd  PASS
       2      clk   1601   1601       odd  PASS
       3      clk   1601   1601       odd  PASS
   scan flops 6403, on chains 6403, lockup latches 0, plain flops off the chains 0, shift cycles 1736

SCH
---

sch-flow-18 is built by the same ``make signoff`` from 6f4b81f, whose SCH RTL is the new allocation round (runs/sustained_allocation.rst), at SCH's four threads.
Placed with an ideal clock it read -138.6 ps (-4.9 ps in sch-flow-17), worst from ``g_port[0].u_port.middle`` through the round into ``g_port[2].u_port.evt_copy_full``.
The tree took 2,188 hold buffers (2,136 in sch-flow-17), its setup repair 28 min, and the block has 55,400 cells.
The global route left an overflow of 4 (M2 and M4) at 66% usage, and reads -348.5 ps (TNS -121.2 ns) against -57.4 ps for sch-flow-17's global route with the critical nets on low-resistance layers.

::

   Total          1722602       1137250           66.02%             2 /  0 /  4
   worst slack max -348.5
   worst slack min -9.9

The worst path runs from ``u_session.copy_enable[3]`` through the round into ``g_slot[1].u_write.wr_link[10]``, over 24 cells, two of them single-drive gates on long wires (an AO22x1 with 248.5 ps of slew and an AOI21x1 with 289.0 ps) and with the capturing register's gated branch 47 ps earlier than the launching register.
Detailed routing at four threads left 61,111 violations after its first pass (sch-flow-17's route: 52,291) and was in its second pass, at 34,108 violations, when this record was written. The run goes on from the global route's database (``RESUME=1``), and SCH's views, the top and every sign-off follow it.
