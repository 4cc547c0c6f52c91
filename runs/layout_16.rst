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
