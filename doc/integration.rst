CARNAC-IMC integration notes
============================

CARNAC-IMC is built as a top, ``imc_top``, that holds four instances of the buffer partition ``imc_bnk`` (``u_bnk0`` to ``u_bnk3``) and one instance of the scheduler partition ``imc_sch`` (``u_sch``).
The chip team receives the abstracts of BNK and SCH, the partition budget record and the top's GDS with both partitions merged into it.
Behaviour at the ports is given in the specification (CARNAC-IMC specification) and in the interface document (CARNAC-IMC interface).

The design is not signed off.
The last sign-off runs end in SIGNOFF OPEN at BNK (bnk-flow-15) and at SCH (sch-flow-17) and in SIGNOFF FAIL at the top (top-flow-15), and the items that remain are listed under Open items.

Levels and floorplan
--------------------

BNK is hardened once and placed four times in orientation R0, abutted in one row, so that the east edge of each copy meets the west edge of the next.
SCH is placed below the middle of the row.
The top's own logic stands in the strips around the row, in the channel between SCH and the row, and in the two logic regions beside SCH (specification, Floorplan).

.. csv-table:: Placement in the top floorplan (um)
   :header: "instance", "module", "orientation", "origin (x, y)", "outline"

   "``u_bnk0``", "``imc_bnk``", "R0", "10.368, 95.04", "130.032 x 272.16"
   "``u_bnk1``", "``imc_bnk``", "R0", "140.4, 95.04", "130.032 x 272.16"
   "``u_bnk2``", "``imc_bnk``", "R0", "270.432, 95.04", "130.032 x 272.16"
   "``u_bnk3``", "``imc_bnk``", "R0", "400.464, 95.04", "130.032 x 272.16"
   "``u_sch``", "``imc_sch``", "R0", "178.416, 11.904", "183.816 x 71.28"
   "die", "``imc_top``", "", "0, 0", "542.322 x 379.08"

The channel between SCH and the BNK row is 11.856 um wide.
The BNK width is a multiple of 0.432 um and the row's origin lies on an 8.64 um grid, so that the pins of all four copies meet the top's tracks (specification, Floorplan, Top).

Views
-----

Each partition hands over the views that the top is built and signed off with.
The top hands over its GDS, its netlist and its parasitics.

.. csv-table:: Views
   :header: "view", "files", "contents", "make target"

   "LEF abstract", "``build/imc_top/views/imc_bnk.lef``, ``imc_sch.lef``", "outline, pins, and every layer that the block uses blocked over it", "``bnk-views``, ``sch-views``"
   "Liberty", "``imc_bnk_slow.lib``, ``imc_bnk_typ.lib``, ``imc_bnk_fast.lib``, and the same for ``imc_sch``", "SS, TT and FF at the functional period, from the routed database with its extracted parasitics and propagated clock", "``bnk-views``, ``sch-views``, ``top-views``"
   "register latency", "``imc_bnk_slow.latency`` and the same for each Liberty file", "mean ``clk`` arrival at the partition's registers at that corner, in ps", "with the Liberty"
   "Verilog netlist", "``imc_bnk.v``, ``imc_sch.v``, and the top's ``6_final.v``", "netlist without physical-only cells", "with the slow Liberty, and ``top-final``"
   "SPEF", "``6_final.spef`` of each level", "extracted parasitics of the level's final database", "``bnk-final``, ``sch-final``, ``top-final``"
   "SDC", "``imc_bnk_func.sdc``, ``imc_bnk_shift.sdc`` and the same for ``imc_sch`` and ``imc_top``", "each level's constraints (``constraints/imc_bnk.sdc`` and the others) resolved for one mode on the level's final database, with the budgets' reference pins written out", "``views``"
   "GDS", "the top's ``6_final.gds``", "top layout with the partitions' ``6_final.gds`` merged", "``top-final``"

``make bnk-views`` and ``make sch-views`` write a routed partition's views into ``build/imc_top/views``, and ``make top-views`` writes all six Liberty files, on which the top's flow depends.
Each Liberty file is written in a run of its own with one corner loaded, because with several corners loaded the fast view took the slow corner's clock-to-output.
The constraints are read without their ``set_driving_cell`` for the views, since the timing model would otherwise count the input driver into every arc.
The Liberty views are written in mode ``func``, with ``scan_en`` and ``test_mode`` held low.
The SRAMs have only a typical view, which BNK's slow and fast views read as well.
``make bnk-final``, ``make sch-final`` and ``make top-final`` take each level to GDS, and the top's GDS merges the partitions' layouts.

``make views`` collects every view of the three levels into ``build/views``, one folder a level, with ``views.txt`` listing each file with its date and the commit it was built from, and a ``source.txt`` naming each partition's database.
It fails when a level has no final database.

top-flow-15 was built on the views of bnk-flow-15 and sch-flow-17 and merges their layouts; ``make views`` ran end to end on bnk-flow-15, sch-flow-17 and the earlier top-flow-14.

Pins and budgets
----------------

Every partition port except the header bus and SCH's ``crd_return`` inputs is registered at the partition's edge, and the top registers its ports at the die edge except ``dsc_ready``.
A budget is the delay allowed outside a level on a port, counted from the mean clock arrival at that level's own registers.
A path between two edge registers has 943 - 28 = 915 ps at SS, which the budget outside and the level's own part share (specification, Timing budgets).
Minimum delays are 0 ps on every port.

The partition budgets were revised once, from the first flat timing with every level routed and extracted (flat-13), as the specification sets out (Timing budgets, Revision from flat timing).
A group whose flat paths missed there keeps its initial budget.
The used figures below are the delays that the latest flat timing (flat-18) measured outside the partition at the instance named, from the partition budget record.
Twelve groups use more than their budget there, and each is a miss of the budget record.

.. csv-table:: Die pins and budgets (ps)
   :header: "edge", "ports", "pins", "layer and place", "budget", "clock"

   "south", "``ing_*``", "1,104", "M5, in line with SCH's ingress pins", "in 380", "``clk``"
   "south", "``clk``", "1", "M5, at the edge centre", "", ""
   "south", "``rst_n``", "1", "M5, east of SCH", "none in ``func``, in 380 in ``shift``", "``clk``"
   "south", "``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``", "48", "M5, east of SCH", "in and out 380", "``clk``"
   "south", "``scan_in[23]``, ``scan_out[23]``", "2", "M5, east of SCH", "in and out 380", "``reg_clk``"
   "north", "``egr_rd_valid``, ``egr_rd_addr``, ``egr_free_valid``, ``egr_free_addr``", "88", "M5, lane i over ``u_bnk<i>``", "in 425", "``clk``"
   "north", "``egr_rd_data_valid``, ``egr_rd_data``, ``egr_rd_link``", "1,156", "M5, lane i over ``u_bnk<i>``", "out 425", "``clk``"
   "west", "``hdr_in_valid``, ``hdr_in_data``", "385", "M4, at the heights of ``u_bnk0``'s header pins", "in 380", "``clk``"
   "east", "``hdr_out_valid``, ``hdr_out_data``", "385", "M4, at the heights of ``u_bnk3``'s header pins", "out 380", "``clk``"
   "east", "``dsc_valid``, ``dsc_data``", "245", "M4 and M6, between the south strip and the BNK row", "out 470", "``clk``"
   "east", "``dsc_ready``", "5", "as above", "in 470, no edge register", "``clk``"
   "east", "``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``", "46", "as above", "in 2,000", "``reg_clk``"
   "east", "``reg_ack``, ``reg_rdata``", "33", "as above", "out 2,000", "``reg_clk``"
   "east", "``reg_clk``, ``reg_rst_n``", "2", "as above", "none", ""

``rst_n`` and ``reg_rst_n`` have no input delay in mode ``func``, and each path is bounded to one period of its own clock with no hold check.

.. csv-table:: BNK pins and budgets (ps)
   :header: "edge", "ports", "pins", "layer and place", "budget", "used in flat-18"

   "south", "``wr0_*``, ``wr1_*``", "598", "M5, x = 30 to 100 um", "in 550, initial kept", "533 and 553 (``u_bnk3``), ``wr1_*`` missed by 3"
   "south", "``fp_req``", "4", "as above", "in 290", "310 (``u_bnk0``), missed by 20"
   "south", "``fp_valid``, ``fp_addr``, ``fp_level``, ``crd_return``", "29", "as above", "out 470", "610 (``u_bnk0``), missed by 140"
   "south", "``rst_n``", "1", "M5, east of the write window", "in 550, initial kept", "419 (``u_bnk0``)"
   "south", "``clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``", "11", "as above", "in and out 300", ""
   "north", "``rd_valid``, ``rd_addr``, ``free_valid``, ``free_addr``", "22", "M5, across the edge", "in 200", "136 (``u_bnk3``)"
   "north", "``rd_data_valid``, ``rd_data``, ``rd_data_link``, ``free_drop``", "290", "as above", "out 590", "492 (``u_bnk3``)"
   "west", "``hdr_in_valid``, ``hdr_in_data``", "385", "M4 and M6, 24 um centred on the middle band", "in 340", "338 (``u_bnk3``)"
   "east", "``hdr_out_valid``, ``hdr_out_data``", "385", "the same heights as the west edge", "out 540", "474 (``u_bnk2``)"

.. csv-table:: SCH pins and budgets (ps)
   :header: "edge", "ports", "pins", "layer and place", "budget", "used in flat-18"

   "west", "``b0_*``", "631", "M4 and M6, from 12 um above the south-west corner", "out 610, in 290", "out 511, in 383 (missed by 93)"
   "north", "``b1_*``", "631", "M5, west half, each pin under its ``u_bnk1`` pin", "out 550 (initial kept), in 190", "out 574 (missed by 24), in 238 (missed by 48)"
   "north", "``b2_*``", "631", "M5, east half, each pin under its ``u_bnk2`` pin", "out 550 (initial kept), in 200", "out 635 (missed by 85), in 231 (missed by 31)"
   "east", "``b3_*``", "631", "M4 and M6, from 12 um above the south-east corner", "out 550 (initial kept), in 320", "out 758 (missed by 208), in 323 (missed by 3)"
   "south", "``ing_*``", "1,104", "M5, x = 12 to 140.8 um", "in 320", "266"
   "south", "``dsc_valid``, ``dsc_data``", "245", "M5, x = 142.8 to 182.8 um", "out 500", "468"
   "south", "``dsc_credit``", "5", "as above", "in 400", "397"
   "south", "``evt_*``", "52", "as above", "out 120", "278 (missed by 158)"
   "south", "``rb_valid``, ``rb_we``, ``rb_addr``, ``rb_wdata``", "38", "as above", "in 430", "558 (missed by 128)"
   "south", "``rb_ack``, ``rb_rdata``", "33", "as above", "out 550", "445"
   "south", "``rst_n``", "1", "as above", "in 260", "191"
   "south", "``clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``", "11", "as above", "in and out 550", ""

In each ``b*`` group, out covers the write ports and ``fp_req``, and in covers ``fp_valid``, ``fp_addr``, ``fp_level`` and ``crd_return``.
BNK has one constraint set for its four copies, so each BNK budget is the worst of the four contexts.
The outer write port into ``u_bnk3`` misses by 106.9 ps in flat-18 (SCH's ``b3_*`` outputs into BNK's ``wr0_*`` inputs), and that miss stays with the top.

Clocks
------

.. csv-table:: Clocks
   :header: "clock", "source", "mode ``func``", "mode ``shift``", "domain"

   "``clk``", "top port, south edge centre", "943 ps (1.06 GHz)", "10 ns (100 MHz)", "everything but the register port front end, scan chains 0 to 22"
   "``reg_clk``", "top port, east edge", "4 ns (250 MHz), asynchronous to ``clk``", "10 ns (100 MHz)", "register port front end, scan chain 23"

Uncertainty is 28 ps for setup and 8 ps for hold at every level.
Cells and nets are derated by 5% early and late, and the SRAMs by 10%.
SS is the setup corner, FF the hold corner and TT the power corner.
The register port crosses between the clocks through two-flop synchronizers (specification, Register port), and the constraints bound each crossing to one ``clk`` period with no hold check.

Each partition builds its own tree of BUFx12f buffers from its ``clk`` pin.
BNK hangs its memories on a branch of their own that leads its flops by 55 ps at FF, where the SRAMs' hold binds (specification, Clock trees).
A partition's views carry its clock in two ways.
Their Liberty arcs are written with the propagated clock and count from the ``clk`` pin, and the latency file beside each Liberty file gives the mean arrival at the partition's registers.

The top builds a tree for its own registers with the partitions' ``clk`` pins taken off the net.
From top-flow-13 on, a BUFx4f on ``clk`` feeds two trunks of BUFx12f buffers along the south strip and up the west and east strips into the north strip, and the top's clock gates are balanced against the mean of its ungated registers.
Each partition then gets a buffered branch from the ``clk`` port, a BUFx12f about every 60 um.
The top's registers are delayed at the root until their mean comes within 10 ps of the latest partition's registers, and each branch then takes delay buffers until its partition's registers come within 10 ps of the top's mean at SS.
The top's tree stage reads the slow latency file of each partition to time its branch.

.. csv-table:: Clock insertion
   :header: "figure", "value", "run"

   "BNK register latency in its views at SS, TT and FF", "472.8, 360.4 and 298.9 ps", "bnk-flow-11"
   "BNK flop insertion at SS after its tree, mean (range)", "512.5 ps (423.1 to 565.2)", "bnk-flow-15"
   "BNK memory lead at FF, mean (range), against 55 ps", "50.8 ps (14.5 to 65.8), estimate", "bnk-flow-15"
   "SCH flop insertion at SS after its tree, mean (range)", "300.3 ps (260.0 to 369.2)", "sch-flow-17"
   "top root buffers and register latency at SS, partitions' registers", "6 buffers, 707.8 ps, partitions at 699.2 to 708.4 ps", "top-flow-11"
   "top registers on ``clk`` at SS after the tree", "691.4 to 753.3 ps", "top-flow-13"
   "top port registers at SS, mean and skew", "691.0 ps, 59.6 ps against 47.15 ps", "top-flow-15"
   "top registers on ``clk`` at SS, extracted", "637.1 to 736.0 ps, mean 698.5 ps of the ungated ones", "top-flow-14"
   "partitions' mean register arrival in the flat design at SS", "695.6 ps (``u_bnk3``) to 702.9 ps, top 691.0 ps", "flat-18"

Modes
-----

.. csv-table:: Modes
   :header: "mode", "``scan_en``", "``test_mode``", "``clk``", "``reg_clk``", "use"

   "``func``", "0", "0", "943 ps", "4 ns", "operation, with the clock gates following their enables and both resets passing their synchronizers"
   "``shift``", "timed", "1", "10 ns", "10 ns", "scan shift and capture, with both reset synchronizers bypassed"

Each level's constraints set these values by case analysis in the mode that ``SIGNOFF_MODE`` names.
In mode ``shift`` ``scan_en`` has the test ports' input delay, so that its paths into the scan flops and the clock gates' test enables are timed at 10 ns.
Without a mode the constraints are in the flow's own mode, which leaves ``scan_en`` and ``test_mode`` free so that their nets are buffered and the shift paths get hold repair.
In mode ``shift``, ``rst_n`` takes the test inputs' input delay (380 ps), because the bypass makes it the only path into ``u_reset.partition_rst_n``, and flat timing in mode ``shift`` at SS then passes with no unconstrained endpoint (flat-16).

Resets
------

``rst_n`` is the pipe's reset, shared with egress and the packet processor, and ``reg_rst_n`` resets the register port.
Both are asserted asynchronously and released through two-flop synchronizers in the top (``u_reset``), which ``test_mode`` bypasses.
The synchronized ``clk`` reset passes one distribution register (``u_reset.partition_rst_n``), which drives the ``rst_n`` pin of every partition, and one input register inside each partition.
The top's own logic takes it through a second register (``u_reset.core_rst_n``), so all ``clk`` logic leaves reset on the same edge.
The ``reg_clk`` synchronizer drives the register port front end directly.
All other flops use synchronous reset, because ASAP7 scan flops have no asynchronous reset, and the synchronizer flops stay plain and out of the scan chains.

With E1 the first rising edge of ``clk`` at which ``rst_n`` is sampled 1, the block takes ingress cells, egress reads and frees, and descriptor handshakes from E5 on.
With R1 the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is sampled 1, the register port samples ``reg_req`` from R3 on.
The edges at which ``dsc_valid``, ``egr_rd_data_valid`` and ``reg_ack`` are sampled 0 in a reset, the shortest reset pulse and the power-up order of ``reg_clk``, ``reg_rst_n`` and ``rst_n`` are given in the interface (interface, Resets).

.. csv-table:: Reset of one domain alone (specification, Resets)
   :header: "reset", "effect at the ports"

   "``rst_n``", "The buffer is emptied, and the session table and all counters are cleared. Ingress cells, egress reads and frees are ignored until the block leaves reset at E5, and the rest of a packet that began before E5 is discarded up to its last cell or up to a later cell with ``sop``, which starts a new packet (interface, Resets). The header bus keeps passing. A register access in progress is completed after the release."
   "``reg_rst_n``", "Only the register port's ``reg_clk`` front end is reset. ``reg_ack`` falls and ``reg_req`` is ignored until the release. An access in progress may be performed once or twice, and a request still high after the release is served as a new access. Buffer, session table and counters keep their contents."

Scan chains
-----------

The top has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``.
A partition chain passes through the top from ``scan_in[k]`` to the partition and back to ``scan_out[k]`` without a top flop.
Clock gates are ICG cells whose test enable is driven by ``scan_en``.

.. csv-table:: Scan chains
   :header: "chains", "level", "clock", "length", "order"

   "0 to 3", "``u_bnk0``", "``clk``", "a quarter of BNK's scan flops each", "by clock leaf after the tree"
   "4 to 7", "``u_bnk1``", "``clk``", "as above", "as above"
   "8 to 11", "``u_bnk2``", "``clk``", "as above", "as above"
   "12 to 15", "``u_bnk3``", "``clk``", "as above", "as above"
   "16 to 19", "``u_sch``", "``clk``", "a quarter of SCH's scan flops each", "as above"
   "20 to 22", "top", "``clk``", "a third of the top's ``clk`` scan flops each", "by location"
   "23", "top", "``reg_clk``", "every ``reg_clk`` scan flop of the top", "by location"

Each level splits its scan flops by x into strips of equal count, one strip a chain.
A chain climbs the west half of its strip and comes back down the east half, so it starts and ends at the south edge, where its scan pins are.
Chains are stitched after global placement.
After the tree the partition chains are ordered again, with their ends kept, so that the flops of one clock leaf follow each other in the order in which the placed chain first met the leaves.
A scan input then sees the skew between two leaves only where its chain moves on to the next leaf.
The top's own chains 20 to 23 are not ordered again after its tree.
``make scan-shift`` traced every chain and shifted a pattern through it on bnk-flow-10, sch-flow-15 and top-flow-11, and all 24 chains flushed at their traced lengths.

Header bus
----------

The header bus passes six register stages from the west die pins to the east die pins, and ``hdr_out_*`` at edge n+6 equals ``hdr_in_*`` sampled at edge n in every cycle, reset or not (interface, Header bus).
Every stage is 385 bits (valid and 384 data bits) and has no reset.

.. csv-table:: Header stages, pin to pin
   :header: "stage", "register", "place"

   "1", "``u_hdr_west``", "top, west strip"
   "2 to 5", "header stage of ``u_bnk0`` to ``u_bnk3``", "middle band of each BNK"
   "6", "``u_hdr_east``", "top, east strip"

Between the BNK copies the bus runs from pin to abutted pin with no top route (see Abutment).
The die pins have 380 ps outside, and the BNK budgets (340 ps in, 540 ps out) are set by an abutted neighbour.
This pair leaves a BNK copy 575 ps inside for its input half and 375 ps for its output half, so two abutted halves may take 950 ps of the 915 ps that exist, and the pair breaks the header rule of the specification (Timing budgets, Partition budgets). It stays a miss of the budget record.
``make check-header-stages`` traces every header bit through the top's and BNK's netlists and fails unless it passes exactly six flops, and the top bench reads six stages at sign-off (top-flow-13b).

Supplies and grid
-----------------

The design has one supply domain, VDD and VSS, at 0.7 V typical.
Partitions route signals on M2 to M6 and the top up to M7, and M8 and M9 carry only power (specification, Power and routing).

.. csv-table:: Grid layers
   :header: "layer", "partitions", "top"

   "M1, M2", "VDD and VSS rails along every cell row", "the same in the top's rows"
   "M5", "VDD and VSS strap pairs, BNK every 3.888 um (1.296 um over the free-list register files), SCH every 2.592 um", "signals"
   "M6", "strap pairs 0.288 um wide every 5.4 um, which are the supply pins", "signals"
   "M7", "not used", "signals, and straps 0.288 um wide every 10.8 um with VDD and VSS apart"
   "M8", "not used", "straps 1.6 um wide every 20 um"
   "M9", "not used", "straps 1.6 um wide every 40 um for each rail, the die's supply pins and bump sites"

A partition's supply pins are its M6 straps at the outline, one pin shape per strap.
Over each partition the top's M7 straps cross those pins and join them with vias at a cut pitch of 0.34 by 0.08 um, because the default via array broke the deck's via spacing.
The supplies are fed at bump sites on M9, 40 um apart on each rail with VDD and VSS interleaved, and top-flow-15's drop analysis fed 468 VDD and 504 VSS points there.

The static drop is at most 3% (21 mV) on each rail for any cell.
A cell inside a partition sees the top's drop and the partition's own in series, each level is analysed for its own part, and the two limits add (specification, Static drop).
The top's analysis sets each partition's power, from the partition's own sign-off run, on the partition's instance, so that current enters the top's grid at one node at the instance's centre rather than over its supply pins.

.. csv-table:: Static drop by level
   :header: "level", "share", "measured", "run"

   "BNK", "0.5% (3.5 mV)", "0.60% on VDD, 0.59% on VSS, at the free lists' register files", "bnk-flow-15"
   "SCH", "0.5%", "passes", "sch-flow-17"
   "top", "2.5%", "4.50% on VDD at the clock's buffers at the south edge, 4.86% on VSS at the one node that carries SCH's current", "top-flow-15"

Abutment
--------

The four BNK copies meet at three joints.
The header pins on a BNK's west and east edges stand at equal heights on M4 and M6, so each copy's ``hdr_out_*`` pins meet its neighbour's ``hdr_in_*`` pins.
That joins 1,155 nets pin to pin (three joints of 385 bits) without a top route.

The top's final stages lay a wire of the top's own on each of these nets, on the pins' layer from one pin's centre to the other's and inside the two pin shapes, so that extraction and the parasitics check see them (1,155 nets wired in top-flow-13b).
``make check-abutment`` reads the top's database and fails on any net between partition pins that has no wire and whose pins do not meet on one layer, so it finds none on a finished top.
The top blocks M1 to M6 over each partition from 1.5 um inside its outline, whatever the abstract leaves open, so that the top reaches partition pins only at the edges.
BNK's header pins keep the spacing table's 72 nm from its own M6 straps from bnk-flow-11 on, and top-flow-13b, built on bnk-eco-10, still has four M6 spacing violations at the row's outer header pins.

Estimates from the SRAM views
-----------------------------

The SRAMs have only a typical view (0.7 V, 25 C), so every path through them, BNK's Liberty arcs through them at SS and FF, and every power and drop figure are estimates.
The specification derives the SRAM timing from 218 ps clock to output and 50 ps of setup and hold, with the 10% derate (specification, SRAM paths and read latency).
Power and drop take 8 mW for each ``fakeram_256x128`` and 3 mW for each other memory.

.. csv-table:: Figures that rest on the typical-only SRAM views
   :header: "figure", "value (estimate)", "run"

   "BNK memory lead at FF, against 55 ps", "50.8 ps mean, 14.5 to 65.8 ps", "bnk-flow-15"
   "BNK memory lead at SS", "86.7 ps mean, 37.0 to 123.9 ps", "bnk-flow-15"
   "BNK power at sign-off", "167.8 mW", "bnk-flow-15"
   "top power at sign-off", "724.0 mW", "top-flow-15"
   "static drop, BNK and top", "as in Supplies and grid", "bnk-flow-15, top-flow-15"

Open items
----------

The design is not signed off.
Every row below stands on the sign-off's pending list and is still run and printed.

.. csv-table:: Not signed off
   :header: "level and check", "figure", "run"

   "BNK slack", "setup -37.3 ps at SS on 117 of 14,659 endpoints, worst the write-port inputs into their port registers. Hold -2.0 ps at FF on 6 endpoints.", "bnk-flow-15"
   "BNK electrical", "slew up to 0.530 ns against 0.32 ns on 134 pins at SS", "bnk-flow-15"
   "BNK ir", "0.60% on VDD and 0.59% on VSS against 0.5%, at the free lists' register files", "bnk-flow-15"
   "flat timing", "setup at SS -106.9 ps into ``u_bnk3``'s ``wr0_*`` inputs from SCH's ``b3_*`` outputs. Hold at FF -27.4 ps at ``dsc_ready`` (mode ``func``) and -20.7 ps (mode ``shift``), with the partitions' own -2.0 ps (BNK) and -1.4 ps (SCH). Mode ``shift`` at SS passes.", "flat-18 (top-flow-15, bnk-flow-15, sch-flow-17)"
   "SCH slack", "setup -96.6 ps at SS on 260 endpoints, outputs -19.2 ps on 2. Hold -1.4 ps at FF on 2 endpoints.", "sch-flow-17"
   "SCH clocks", "port-register skew 76.9 ps at SS, 19 of 4,164 over, and 10 clock pins up to 79.3 ps of slew at TT against 60 ps", "sch-flow-17"
   "SCH electrical", "slew up to 0.552 ns on 161 pins at SS", "sch-flow-17"
   "top slack", "setup -83.4 ps at SS on 414 of 21,736 endpoints and hold -27.4 ps at FF on 5, both at the unregistered ``dsc_ready`` inputs into the descriptor lanes, whose registers are clocked away from the reference register of those inputs (117 ps before it at SS, 83 ps after it at FF)", "top-flow-15"
   "top electrical", "slew up to 0.3852 ns on 18 pins at SS (34 at FF)", "top-flow-15"
   "top clocks", "port-register skew 59.6 ps at SS, 325 of 3,426 over, the egress data registers early", "top-flow-15"
   "top ir", "4.50% on VDD and 4.86% on VSS against 2.5%. The analysis puts each partition's current on one node at its centre, and SCH's is the worst VSS node.", "top-flow-15"
   "top routing", "2 violations at partition pins after 64 detailed routing passes: an M4 spacing at ``u_bnk0``'s west header pins and a 3 nm M6 overlap beside one of SCH's east pins", "top-flow-15"
   "top levels", "BNK and SCH read SIGNOFF OPEN at their own sign-offs and fail at --release on their open rows alone, and the check needs PASS at both", "top-flow-15"
