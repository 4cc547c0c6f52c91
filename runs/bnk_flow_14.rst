BNK after the RTL changes, to GDS
=================================

bnk-flow-14 is BNK built from synthesis at f9d737c (the RTL after review rows P1 and P2 and the registered free-list readiness) with the tree of 64250d2: scan chains in leaf order, the memory lead set at FF, and the hold margin of 20 ps.
Synthesis, placement, the tree and the global route ran at 6 to 8 threads; detailed routing and the ECO at 8.
The global route of the first route used the default layers; the ECO's route again already took the critical nets onto the layers of least resistance (e1974ad's setting), since its configuration was read when that step began.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - placement (ideal clock)
     - -1.6, -2.7
     -
     - 26,638 cells synthesized; global route overflow at placement 4
   * - after the tree and its repair
     - -46.4, -6,258
     - +11.3
     - insertion 489.7 ps mean at SS; 4,163 hold buffers (11.4%)
   * - global route
     - -127.0, -6,222
     - -24.0
     - overflow 72 (M5)
   * - detailed route
     -
     -
     - 0 violations, 35.5 min, 23.0 GB at its peak; no antenna violation
   * - extracted, before the ECO
     - -158.4, -17,671
     - -29.1
     - bnk-flow-11: -175.1 ps
   * - ECO repair (changed nets unextracted)
     - -44.3, -88
     - +5.8
     - 174 buffers, 242 hold buffers, 1,286 cells resized, 3 port registers moved to another leaf
   * - route again
     -
     -
     - global route overflow 0, detailed route to 0 violations
   * - final report, extracted
     - -110.8, -2,967
     -
     - bnk-flow-11: -164.3 ps, TNS -7,335 ps

The worst path at the final report runs from a write-port register into an SRAM's write data::

   Startpoint: wr0_data_q[170]$_DFF_P_
   Endpoint: g_bank[0].u_bank.u_data_high.u_macro
   slack -110.83 (VIOLATED)

The memory lead is now about twice as large at SS as before (89.3 ps mean against 69.5 ps), and SRAM inputs lose it in setup, as the specification's Clock trees section expects; the free lists' path between banks is no longer among the worst.

Sign-off
--------

bnk-flow-14 was signed off with ``--record -j 6`` at 6e65205 (the RTL of f9d737c) in 26 minutes, beside other runs::

   SIGNOFF FAIL imc_bnk (not signed off): 21 passed; failed: gatesim, routing, drc; open: ir, slack, clocks, electrical

Routing and DRC failed only on their pending rows, which no longer had a miss under them (the M3 corner spacing hit of bnk-flow-11 is gone), and the rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - bnk-flow-11
     - bnk-flow-14
   * - setup at SS
     - -164.3 ps, 361 endpoints (8.15 ns)
     - -110.8 ps, 266 endpoints (4.26 ns), worst ``wr0_data_q[170]`` into an SRAM's ``wd_in[42]``
   * - hold at FF
     - -0.2 ps, 1 endpoint
     - passes
   * - port-register skew at SS
     - 82.5 ps, 14 over
     - 50.2 ps, 2 over (``rd_addr_q[8]``, ``rd_addr_q[9]``)
   * - slew at SS
     - 41 pins, 0.446 ns
     - 40 pins, 0.437 ns
   * - static drop, VDD and VSS
     - 1.06%, 0.80%
     - 0.73%, 0.72% (memory clock buffers)
   * - routing and DRC
     - 1 M3 corner spacing hit
     - clean
   * - gate simulation
     - passes
     - fails in every run from seed 3

The gate simulation fails at 1 ns in every test::

   [1000] %Error: imc_sch_bank.sv:136: Assertion failed in imc_tb.dut.u_sch.g_bnk[0].g_bank[2].u_bank.credit_range

The assertion is SCH's (in RTL in this simulation), and it watches the credit count that ``crd_return`` from BNK's pins now changes without an edge register in SCH.
With the BNK netlist started from random register values, a credit return seen around reset is the first suspect; it is not yet diagnosed, and the miss stands in signoff/pending.

The layout picture of the routed block is `doc/images/imc_bnk_route.png` (make bnk-route-image).
