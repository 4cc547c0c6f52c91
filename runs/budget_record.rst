Partition budget record
=======================

Each BNK and SCH port group has a budget, the input or output delay that the partition's own constraints set for it in mode func.
This record sets every budget against the delay that the flat design actually uses outside the partition, as the revision of the budgets from flat timing asks (Timing budgets, Revision from flat timing).
It keeps two versions: the initial budgets of the present constraints and, once the constraints have been revised, the revised ones.

Flat timing
-----------

The flat timing reads the top's final netlist with the final netlists of BNK and SCH linked below it, so that every partition is timed through its own cells and not through a timing view.
The top's SPEF is read first, then the BNK's SPEF once under each of ``u_bnk0`` to ``u_bnk3`` and the SCH's SPEF under ``u_sch``.
The constraints are the top's, with a derate of 10% on the SRAM cells, which have only a typical view, and with propagated clocks.
Modes func and shift are timed at SS for setup and at FF for hold, in one OpenSTA session each.

A session fails on a missing input, on a driver without parasitics, on an unconstrained endpoint, or on negative slack of its own check.
Its reports give the worst slack and TNS overall, for each partition instance over the paths that start or end inside it, and for each port group of each instance over the paths through its pins.

Three settings differ from a plain reading of the top's constraints.

- The top's port delays count from the mean clock arrival at the top's own registers, as they do in the top's own sign-off, where the partitions are macros.
  The partitions' clock inputs are therefore held at 0 while the constraints are read, and released before timing.
- In mode shift the clock gates' ``SE`` pins are at 1, and OpenSTA then keeps only the falling arc from ``CLK`` to ``GCLK`` of the ICG cell, so every gated register would lose its clock.
  ``SE`` is held at 0 on the gates instead, and their ``ENA`` checks are switched off, since ``SE`` at 1 overrides ``ENA`` in the silicon.
- The dummy loads that the clock tree adds (``clkload*``) drive no net and are left out of the annotation count.

Reading the top's SPEF a second time must be avoided: it drops the parasitics of every net that crosses into a partition, which a test on the placed netlists showed as 7,213 partly annotated drivers.

Measures
--------

Every figure is taken in mode func at SS, from the same session.
The mean clock arrival of a partition instance is the mean, over its registers, of the midpoint between the early and the late latency of ``clk``, with the SRAMs left out, as the partition's own constraints count it.

.. list-table::
   :header-rows: 1

   * - group
     - delay used outside the partition
   * - input
     - latest arrival of ``clk`` data at the first cells behind the pin, less the instance's mean clock arrival
   * - output
     - period plus the instance's mean clock arrival, less the setup uncertainty and the earliest required time at the cell that drives the pin

The output measure is the output delay that would leave the same required time at the driving cell in the partition's own timing.
Both are taken at the partition's boundary cells and not at the pins, so the short wire between a pin and its cell counts as outside, and the figure is slightly larger than at the pin.
A group's figure is the largest over its instances, and the table names the instance that sets it.
Left is the budget less the figure.
The revised budget of a group is its figure rounded up to 10 ps.

Updating the record
-------------------

``make flat-timing`` runs the four sessions, and ``make budget-record`` reads both partitions' constraints and writes the table below.
Its first run also writes the initial figures into ``runs/budget_initial.csv``, which is committed together with the table.
After the constraints have been revised, the next run keeps the initial columns from that file and fills the revised ones.

Budgets
-------

The figures come from the first flat timing with every level routed and extracted (flat-13), which read the top of top-route-13, BNK of bnk-eco-10 and SCH of sch-flow-15.

Revision
--------

A group's revised budget is its figure rounded up to 10 ps, provided that the revised outside still fits with the partition's measured inside.
The fit is taken at every instance as the used delay plus the flat slack of the group's worst path there, and the least of these must be at least the revised budget.
Groups whose flat paths miss cannot meet that, so they keep their initial budget and their misses stay with the top:

- BNK ``wr0_*`` and ``wr1_*`` inputs and SCH ``b1_*``, ``b2_*`` and ``b3_*`` outputs, the write ports of ``u_bnk1`` to ``u_bnk3``, worst -335.4 ps into ``u_bnk3`` along the outer write port round the east logic region;
- BNK ``rst_n``, which meets at ``u_bnk0`` and misses at the other copies.

The revised budgets are in the BNK and SCH constraints and in the port budgets of their sign-off configurations, one BNK set for all four instances.
The fit takes the group's worst path at an instance, which need not pass the pin that sets the figure, so it is an estimate of the inside.
The partitions were built and signed off with the initial budgets; the revised ones hold for their next build.

.. include:: budget_table.rst

What was run
------------

``make flat-timing`` ran the four sessions, two at a time on one thread each, in 270 to 375 s a session, on 256,377 instances.
The flat timing itself fails in every session, as the design does:

.. list-table:: Flat timing (flat-13)
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - failures
   * - func, SS
     - -335.4 ps (TNS -249.5 ns)
     - -173.0 ps
     - setup
   * - func, FF
     - +79.8 ps
     - -117.3 ps (TNS -115.6 ns)
     - hold
   * - shift, SS
     - +7,706.0 ps
     - -173.0 ps
     - one unconstrained endpoint
   * - shift, FF
     - +7,843.1 ps
     - -117.3 ps
     - hold, one unconstrained endpoint

- Every driver was annotated, apart from the 2,550 dummy loads of the trees and 1,155 nets between abutted BNK copies (three joints of 385 header bits), whose pins meet without a wire at the top, so the SPEF read holds only their two ends. The first run counted these as partly annotated and failed on them; the check now counts them apart when a driver in one BNK copy has all its unread loads in another copy.
- In mode shift, ``u_reset.partition_rst_n`` is reached from ``rst_n`` through the ``test_mode`` bypass, and ``rst_n`` has no input delay there, so that endpoint stays unconstrained and the check fails on it.
- Inside the partitions, setup at SS reads -198.6 to -207.7 ps in the BNK copies (the BNK's own read paths) and hold at FF -74.5 ps at ``u_bnk0``'s read data outputs; the top, routed without hold repair after an unbalanced tree, reads -173.0 ps of hold.
- The inside fit of 915 ps was judged as above, from the flat slack, and not from a separate timing of each partition's inside.
