Copy losses, bad frees and the free-list path
=============================================

Three RTL changes after the freeze, each with its reason: a failing sustained run (review row P1), an outcome that the specification had left open (review row P2), and BNK's worst setup path at sign-off.
The bench runs below used Verilator through ``signoff run --only bench`` and ``make workload-seeds``.

Missing copies
--------------

The workload now prints ``FIGURE copy_cells_missing``, the copy cells that its stimulus asks for less those written (review row C4).
Before the change, ``make workload-seeds`` at ddb11b0 failed on four of nine seeds:

.. list-table::
   :header-rows: 1

   * - seed
     - copy cells asked, written
     - copy_cells_missing
     - conflict_truncations
   * - 1, 2, 3, 5, 9
     - equal
     - 0
     - 0
   * - 4
     - 15,268, 15,261
     - 7 (a copy of port 1 not started)
     - 0
   * - 6
     - 15,240, 15,239
     - 1 (a copy of port 3 cut after 4 cells)
     - 1
   * - 7
     - 15,612, 15,604
     - 8
     - 1
   * - 8
     - 15,480, 15,474
     - 6
     - 1

Every loss began the same way: a running copy shared its BNK with an original that was writing, and the BNK had at most three staging credits left on banks that could serve.
The original picks first, so under the copy rule the copy found no bank behind it, and was cut, or lost its slot to an exchange and did not start its next packet.
Seed 4, round 3,864: copy of port 2 in slot 7, BNK 3 credits 0, 0, 1, 1 by bank; port 1's packet of edge 3,862 was skipped.
The credit loop had grown by one round when the bank tables were registered, and an original with a running copy then kept about nine of a BNK's twelve credits away.
SCH's ``crd_return`` inputs no longer pass an edge register, so a returned credit joins the tables one edge sooner and the loop is one round shorter (specification, Staging credits).
The round still reads registered tables only; the new paths run from the pins into the tables.
A variant that kept the register and let the copy rule count returning credits lost 5 copies over seeds 1 to 9, and was dropped.

After the change (1a72833), ``make workload-seeds`` passes on seeds 1 to 9 with ``copy_cells_missing`` 0, ``conflict_truncations`` 0 and 3,000 original cells per 1000 cycles on each.
On seeds 1 to 60, run by hand, 48 copies were lost in 34 runs before and none after, and 6 original packets dropped on seeds 10, 29, 33 and 47 before are no longer dropped.
The bank pipeline model now has no SCH credit register, and checks 1,311,126 states without error.

Bad frees that meet a hand-out
------------------------------

The interface now states the outcome (Requests that meet): with the free sampled at the egress pins at edge T and the index leaving the free list at edge H, a free at T up to H-2 is dropped and counted and the new owner keeps the cell, and one at T from H-1 on is taken.
``test=frees`` checks that outcome over sixteen offsets of a stale free of BNK 0 cell 5.
At 5a98693 it failed::

   ERROR cycle 8858: stale free at E5+6 was dropped and counted, and the new owner's free was dropped too, so the cell is lost

The dropped free cleared the bit that the hand-out of the same cycle set.
In the RTL now the hand-out's set wins over a free's clear of the same bit.
A first form, which gated each clear with the looked-up bit, passed the bench but hung 256 clear enables of every bank on the 256-way lookup; BNK's placement then overflowed 9,015 global route edges (bnk-flow-13) against 4 with the set winning, on the same flow (bnk-flow-14).
With the change, the frees at E5+0 to E5+6 are dropped and those at E5+7 to E5+15 taken, and no offset loses the cell; ``signoff run --only bench`` passes 16 of 16 at the top.

The free-list path
------------------

BNK's worst setup path at sign-off ran from one bank's reset counter through the pointer choice into another bank's grant, across the macro row (-164.3 ps, bnk-flow-11).
Each bank now registers whether it can hand out and whether requests stay queued for it, from the values that its state takes at the next edge, with the grant as the last select, so the choice sees registers; the hand-out cycle is unchanged (specification, Free lists).
Two assertions hold the registered values equal to the combinational ones, and both were proved by induction in yosys (sat -tempinduct) in a scratch run.
In the synthesized netlist timed at SS without wires, the path from bank 3's counter to bank 2's counter no longer exists, and the worst path from one bank's free-list state into another's fell from 12 cells (451.8 ps) to 9 cells (371.8 ps).
The routed figure is not measured yet.

Checks after the changes
------------------------

- Top bench: 16 of 16 at a63a05c.
- BNK: lock, design, bench, coverage and mutants pass with ``signoff run --only`` at f9d737c.
- SCH with its own bench: bench and mutants pass (26 of 30 and 19 of 20 in control logic, against 28 before; two survivors are new, since they were caught only through the copies that they lost).
- SCH mutants with the top bench alone, as at a release: 23 of 30 before two new top-bench checks (conflict and buffer-full ends counted apart at the start of ``test=buffer_full``, and where an original without pointers moves at the start of ``test=stranded``), 26 after, measured on the SCH RTL before the credit change.
- Murphi models: bank pipeline 1,311,126 states and pointer life 898,097 states, no error.
