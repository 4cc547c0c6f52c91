Routed partitions: the route-again ECO and the threshold voltage ECO
====================================================================

Two routed partitions were taken to GDS and signed off: BNK built again from synthesis (bnk-flow-15) and SCH on sch-flow-17's tree and guides.
Both first ran the timing ECO of the earlier runs, which repairs on the extracted parasitics with new cells and routes the whole block again.
At BNK this lost more than it gained, and a second ECO that changes threshold voltages alone, and keeps every wire, took its place.
At SCH the route again cleared what its first detailed route had left, and the threshold voltage ECO follows it.

BNK, bnk-flow-15
----------------

bnk-flow-15 is BNK from synthesis at 06c0a49, whose RTL keeps one register-file write index per bank (3f1c03d) and whose checks wait for a reset that every partition has taken.
Synthesis to the global route ran at 4 threads, detailed routing at 8, and the ECOs at 4 and 6.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS at SS (ps)
     - hold WNS at FF (ps)
     - other
   * - synthesis
     -
     -
     - 26,726 cells
   * - after the tree and its repair
     -
     -
     - insertion 512.5 ps mean at SS (423.1 to 565.2), memory lead 50.8 ps mean at FF (14.5 to 65.8), 3,637 hold buffers
   * - global route
     - -14.7, -125
     - -3.4
     - overflow 0, 26 min
   * - detailed route
     -
     -
     - 0 violations, 37.4 min, 20.9 GB at its peak
   * - extracted, before any ECO
     - -83.7, -8,879
     - -2.0
     - bnk-flow-14: -158.4 ps
   * - route-again ECO, first round, after repair (changed nets unextracted)
     - +1.1
     - +4.4
     - 3,286 cells added, 2,689 of them hold buffers
   * - route-again ECO, second round, on the extracted block of the first
     - -167.7 before repair, -184.9 after its route again
     - -28.8
     - 68 spare hold buffers bypassed, 134 cells added
   * - final report after both rounds
     - -228.4, -32,952
     -
     - discarded
   * - threshold voltage ECO on the routed block of the detailed route
     - -29.0, -622
     - -7.3
     - 582 cells swapped, 5,788 left alone for hold

Each route again is a new route of the whole block.
The repair before it times the nets that it makes as unloaded wires, and its 2,689 hold buffers (hold margin 25 ps on a block whose worst hold was -2.0 ps) crowd the paths that setup needs.
The first round's route again read -99.7 ps at its global route, the second round started from -167.7 ps extracted, and the final report read -228.4 ps.
So bnk-final no longer runs it at BNK.

The threshold voltage ECO (``flow/scripts/eco_vt.tcl`` and ``eco_vt_apply.tcl``) relies on the kit's SLVT, LVT and RVT cells sharing one footprint and the same pin shapes, which a comparison of the three LEF files confirmed for all 212 cells.
Repair runs with only its VT move, in rounds, and the extracted parasitics are read again after each round.
The first trials showed four faults, each now guarded:

- repair, given only its VT move, still swapped commutative pins and sized cells up (112 pin swaps and 34 upsizes at SCH), which the wires do not follow, so pin swap, buffering, cloning, sizing down and the last-gasp phase are switched off;
- it also took a cell of another family with the same function (``hold17527`` from HB4xp67 to BUFx4), so such a cell is put back after each round, and the list writer stops on any swap that is not a twin (``make bnk-eco-vt-bad`` shows it rejecting one);
- hold buffers and cells near a hold miss were made faster, so hold buffers and every cell within 20 ps of a hold miss are left alone;
- a swap in the repair session takes the wires off the nets at its cell (1,343 nets open at sign-off after 582 swaps), so the session writes only a list of swaps, and ``eco_vt_apply.tcl`` applies it to the routed block in a session of the database alone, then stops if any net has lost its wire.

After the setup rounds, a hold pass takes each path that misses hold and gives the first cell from its endpoint whose slower twin leaves no setup miss through it its slower twin, with the parasitics read again before the setup check.
At BNK it found 6 paths and took no cell: each runs from a port register (SDFHx1, LVT) through one RVT gate into a staging entry, and the register's other paths fail setup.
At SCH it set 5 cells to a slower twin and took hold from -6.3 to -1.8 ps in its session.

By round, on the final version (WNS and TNS at SS in ps, read after the extracted parasitics were read again):

.. list-table::
   :header-rows: 1

   * - round
     - before
     - 0
     - 1
     - 2
     - 3
     - 7
   * - BNK
     - -83.7, -8,879
     - -61.6, -3,281
     - -36.9, -1,752
     - -30.9, -1,231
     - -29.0, -848
     - -29.0, -622
   * - SCH
     - -140.0, -40,375
     - -106.4, -14,665
     - -96.4, -12,088
     - -96.6, -11,438
     - -96.6, -10,988
     - -96.6, -10,982

The ten worst paths left at BNK are write-port inputs into their port registers and ``free_drop``, and the VT move finds nothing more on them; SRAM write data, the worst in bnk-flow-14, is not among them.
At SCH the worst path is still ``u_alloc.slot_bank`` into ``u_alloc.has_ptr``, logic depth that threshold voltage alone does not cover.

SCH, sch-flow-17
----------------

SCH's detailed route on sch-flow-17's guides (sch-route-17, 10 threads) went from 52,291 violations after its first pass to 77 at its ten-pass limit in 1 h 20 min, 22.8 GB at its peak.
63 of the 77 lay at x = 74 to 80 um, y = 30 to 50 um, no longer at the south-west corner.
Extracted, before the ECO, it read -106.2 ps (TNS -27.5 ns) and hold +3.9 ps, against -215.7 and -71.4 ps in sch-flow-15.

The route-again ECO moved 66 port registers to a nearer leaf (43 had none near), added 73 buffers for slew and 50 hold buffers, and resized 2,476 cells (163 cells added).
Its route again, with a cap of 24 passes, went from 52,816 violations to 0 in 14 passes, so SCH is routed clean for the first time.
Its timing is worse than the repair expected: -15.5 ps after repair on unextracted nets, -78.1 ps at the global route, -140.0 ps (TNS -40.4 ns) at the final report.
The threshold voltage ECO on that block swapped 1,979 cells and took setup to -96.6 ps (TNS -11.0 ns) at the final report; with its hold pass (a5711c8) it swapped 1,984.

Sign-off
--------

Both blocks were signed off with ``--record -j 6`` at 7e64e16, side by side, in 27 and 25 minutes::

   SIGNOFF FAIL imc_bnk (not signed off): 23 passed; failed: gatesim, clocks; open: ir, slack, electrical
   SIGNOFF OPEN imc_sch (not signed off): 24 passed; open: slack, clocks, electrical

SCH was signed off again with the hold pass at a5711c8 (30 minutes): SIGNOFF OPEN with the same 24 checks passed, hold -1.4 ps at FF on 2 endpoints (a scan path inside ``g_slot[4].u_write``) where it read -4.4 ps on 4, and every other figure unchanged.
The table gives that run for sch-flow-17.

BNK's gatesim and clocks failed only on their pending rows, whose misses are gone, and the rows are removed; SCH's routing, DRC and LVS rows went the same way in the sign-off of its block before the threshold voltage ECO.
That earlier SCH sign-off (at b85b6ed) read setup -140.0 ps on 728 endpoints, outputs -56.4 ps on 13, hold -4.4 ps and slew on 162 pins.

.. list-table::
   :header-rows: 1

   * - figure
     - bnk-flow-14
     - bnk-flow-15
     - sch-flow-15
     - sch-flow-17
   * - setup at SS
     - -110.8 ps, 266 endpoints (4.26 ns)
     - -37.3 ps, 117 endpoints (1.33 ns)
     - -215.7 ps, 829 endpoints (45.2 ns)
     - -96.6 ps, 260 endpoints (10.95 ns)
   * - outputs, setup at SS
     - not in the record
     - passes
     - -244.6 ps, 76 endpoints
     - -19.2 ps, 2 endpoints
   * - hold at FF
     - passes
     - -2.0 ps, 6 endpoints
     - -71.4 ps, 100 endpoints
     - -1.4 ps, 2 endpoints
   * - port-register skew at SS
     - 50.2 ps, 2 over
     - passes
     - 176.9 ps, 306 over
     - 76.9 ps, 19 over
   * - clock slew at TT
     - passes
     - passes
     - 1 pin at 60.005 ps
     - 10 pins up to 79.3 ps
   * - slew at SS
     - 40 pins, 0.437 ns
     - 134 pins, 0.530 ns
     - 369 pins, 0.829 ns
     - 161 pins, 0.552 ns
   * - static drop, VDD and VSS
     - 0.73%, 0.72%
     - 0.60%, 0.59%
     - passes
     - passes
   * - routing, DRC, LVS
     - clean
     - clean
     - 378 violations, 35 hits, 27 shorts
     - clean
   * - gate simulation
     - fails from seed 3
     - passes
     - passes
     - passes

BNK's slew misses grew since this ECO adds no buffer, and its worst are the scan-enable pins of bank 3's staging-entry clock gates.
BNK's hold misses (2.0 ps) are those that routing left, which the threshold voltage ECO does not repair.
SCH's ten clock pins over the slew limit at TT are new with sch-flow-17 and are not yet traced.

The gate simulation passes at BNK since the checks wait for a reset that every partition has taken and the bench asserts the power-on reset by an edge (06c0a49).
A random start had left SCH one cycle out of reset beside a BNK that was not, which fired SCH's ``credit_range`` assertion at 1 ns (seed 3), and ``reg_ack`` stayed high while ``reg_rst_n`` was low when the synchronizer saw no falling edge (seed 15).

The top was built on the new views to its global route (top-flow-14, 4 threads, 6729e06): overflow 0, 8,095 hold buffers after its tree, setup -499.2 ps (TNS -86.7 ns, worst ``test_mode`` into ``u_reg_front.reg_rdata``) and hold -41.1 ps; it was not analysed or routed in this session.

Not run on these blocks: ``make check-vt-mix`` (the build folder held no top database when it was wanted; the ECO's own count gives BNK 15.8% and SCH 21.4% SLVT), flat timing and the top's route. The partitions' views were written from both final databases before the hold pass (SCH's views therefore lack its 5 slower cells).
The threshold voltage ECO's choices were made at 4 threads; ``make bnk-eco`` runs at the level's thread count, which need not repeat them exactly.

The layout pictures of the routed blocks are ``doc/images/imc_bnk_route.png`` and ``doc/images/imc_sch_route_sch_flow_17.png``.
