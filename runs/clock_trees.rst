Clock trees from their registers
================================

These runs built BNK's tree again on one placement, the placement of bnk-flow-11 rebuilt from synthesis at 5a98693 (8 threads, setup -2.4 ps at SS, the same as bnk-flow-11).
Each tree stage ran in a folder of its own at 3 or 4 threads and was read with the project's clock report (``4_clock.rpt``, cts_report.tcl of 2698458).
No run went past the tree stage.

bnk-tree-12 is bnk-flow-11's tree rebuilt with the scripts of 5a98693, and it gave bnk-flow-11's figures exactly (insertion 492.3 ps mean, 7,684 hold buffers, setup -93.0 ps, hold +9.6 ps), so it is the reference.

Where the hold buffers go
-------------------------

Of the 7,040 hold buffers of bnk-tree-12a, 5,500 sat on scan inputs: 2,773 on the staging entries' ``data_q`` SI pins, 917 on the free lists' ``allocated_bits`` and the rest on the header, read and write-port registers.
The chains were stitched by location after global placement, before the tree existed, so neighbours in a chain hang on different leaves and gated branches.
Even two flops on one leaf come out short at FF::

   g_bank[0].u_free_list.allocated_bits[8] QN -> allocated_bits[10] SI, min, fast corner
   clock network delay (propagated)  267.4    launch
   SDFHx1 QN                           31.8
   hold21712 HB4xp67                   45.1    (inserted)
   clock network delay (propagated)  307.3    capture
   clock reconvergence pessimism      -40.0
   library hold time                    5.4
   slack                               63.5    (MET)

Without the delay cell that path has 18.4 ps, below the flow's 20 ps hold margin, so the repair added a 45 ps cell.
The chains are now ordered again after the tree, leaf by leaf (``scan_reorder.tcl``), and a scan input sees the skew between leaves only where its chain moves to the next leaf (156 to 187 leaves a chain).
The margin itself is the next lever: most of the 4,706 buffers left stand on paths within a few ps of it, and it is to be set from the change measured between the tree, the global route and the extracted block.

Where the insertion comes from
------------------------------

Synthesis gives each enable one clock gate: 12 staging-entry gates of 296 registers each and one read gate of 288.
Every staging entry's registers spread over the whole block (sinks 125 x 255 um), since each bit lies between its write-port pin on the south edge, its bank's SRAM pins and its read-port register on the north edge.
In the trials bnk-tree-12a and 12d each gate was copied for every group of at most 48 registers within a half-perimeter of 120 um (163 copies), and in 12c for groups of 100 within 250 um (51 copies).
Insertion fell by about 50 ps, but the enables now reached gates all over the block through chains of 20 or more wire buffers, and each copy's clock pin sits about 190 ps ahead of its registers::

   rd_valid_q CLK (514.0) -> ... wire18064 ... wire18039 -> g_bank[2].u_bank.g_entry[1].u_gate.u_icg_group8/ENA
   data arrival 1375.5, required 1118.1 (gate clock 251.1 ps), slack -257.4 ps

The tree builder also balanced the copies poorly (gated branches from -54 to +103 ps of the mean).
The copies are left out (``CLOCK_GATE_GROUP_SPAN = 0``); the registers of a staging entry have to be placed together first.

The memory lead
---------------

The lead was built for 60 ps at SS, which bnk-tree-12 measures as 33.9 ps at FF (13.8 to 58.0 ps).
It is now built and measured at FF, for the 55 ps that the specification derives (Clock trees).

Figures
-------

.. list-table:: Tree stage on the same placement
   :header-rows: 1

   * - figure
     - bnk-tree-12 (reference)
     - 12a: gate copies 120 um
     - 12c: gate copies 250 um, leaf order
     - 12b: leaf order, lead at FF
   * - flop insertion at SS, mean and range
     - 492.3 (437.6 to 566.9)
     - 440.6 (382.7 to 561.6)
     - 444.9 (386.5 to 521.3)
     - 493.7 (437.6 to 560.9)
   * - flop insertion at FF, mean and range
     - 299.2 (262.4 to 348.9)
     - 262.4 (226.2 to 327.3)
     - 264.7 (228.9 to 314.0)
     - 300.0 (262.4 to 350.5)
   * - port registers at SS, from their mean
     - -25.7 to +73.6
     - -33.9 to +81.2
     - -39.5 to +70.5
     - -22.4 to +67.4
   * - worst gated branch at SS, from the ungated mean
     - -14.7
     - +106.0
     - +82.2
     - -17.2
   * - memory lead at FF, mean and range
     - 33.9 (13.8 to 58.0)
     - 52.9 (37.7 to 62.1)
     - 54.7 (39.9 to 65.8)
     - 50.2 (28.1 to 65.3)
   * - memory lead at SS, mean and range
     - 69.5 (42.9 to 109.0)
     - 104.6 (74.5 to 132.2)
     - 107.5 (65.4 to 142.1)
     - 94.3 (53.4 to 129.8)
   * - hold buffers, share of cells
     - 7,684, 19.5%
     - 7,040, 17.9%
     - 5,476, 14.6%
     - 4,706, 12.9%
   * - setup WNS at SS after repair
     - -93.0
     - -257.4
     - -177.8
     - -59.6
   * - hold WNS at FF after repair
     - +9.6
     - -3.8
     - +15.9
     - +17.7

All figures are in ps; 12d (copies at 120 um with leaf order) gave 12a's tree with 4,613 hold buffers and -256.8 ps.
The SRAM lead rests on the SRAMs' typical-only view, so its figures are estimates.

Insertion histograms at SS (flops per 10 ps bin):

.. list-table::
   :header-rows: 1

   * - ps
     - bnk-tree-12
     - 12b
   * - 430 to 460
     - 99
     - 99
   * - 460 to 490
     - 3,006
     - 2,494
   * - 490 to 520
     - 2,775
     - 3,203
   * - 520 to 550
     - 307
     - 460
   * - 550 to 570
     - 184
     - 115

Not met: insertion near 300 ps and within about 50 ps, gated branches placed at their registers, the lead within 15 ps at every memory (28.1 to 65.3 ps at FF), and hold buffers under 5%.
bnk-tree-12b's scripts are those of 64250d2; the next BNK build takes them from synthesis on the RTL after review row P2.

The builds after the RTL changes
--------------------------------

bnk-flow-13 and bnk-flow-14 were built from synthesis with 64250d2's tree scripts on the RTL after review rows P1 and P2 (8 threads); they differ only in the free list's allocated-bit update (``runs/function_p1_p2.rst``).
bnk-flow-13's placement overflowed at the south memory row (9,015 edges in the placement's global route, 12,487 after the tree) and was not routed.

.. list-table:: BNK tree stage
   :header-rows: 1

   * - figure
     - bnk-flow-13
     - bnk-flow-14
   * - flop insertion at SS, mean and range
     - 397.6 (356.0 to 470.8)
     - 489.7 (437.6 to 577.3)
   * - port registers at SS, from their mean
     - -13.6 to +23.0
     - -29.2 to +66.5
   * - gated branch means at SS
     - 381.2 to 405.3
     - 480.6 to 503.2
   * - memory lead at FF, mean and range
     - 48.8 (19.1 to 64.5)
     - 53.9 (20.9 to 91.9)
   * - memory lead at SS, mean and range
     - 93.4 (33.9 to 128.2)
     - 89.3 (43.0 to 158.8)
   * - hold buffers, share of cells
     - 4,673, 13.0%
     - 4,163, 11.4%
   * - setup and hold after repair
     - -19.8, +17.5
     - -46.4, +11.3

The same scripts gave a 92 ps shorter tree on one placement than on the other, so the tree builder's result follows the placement more than its settings; neither reached 300 ps.
The memory lead's correction rounds still move away from the target (bnk-flow-14: worst error 50.9 ps in the first round, 91.2 ps in the fifth, 37.2 ps after sizing), which leaves the lead 20.9 to 91.9 ps at FF against 55 ps within 15 ps.

SCH
---

SCH's tree takes the same leaf order of its scan chains (``cts_post.tcl``); its hold margin stays 12 ps.
sch-tree-16 ran on the RTL before the credit change and sch-flow-17 after it, each from synthesis on this session's flow (4 threads).

.. list-table:: SCH tree stage
   :header-rows: 1

   * - figure
     - sch-flow-15 (earlier session)
     - sch-tree-16
     - sch-flow-17
   * - flop insertion at SS, mean and range
     - not recorded
     - 314.8 (281.0 to 389.6)
     - 300.3 (260.0 to 369.2)
   * - port registers at SS, from their mean
     - not recorded
     - -35.9 to +71.6
     - -43.9 to +65.1
   * - worst gated branch at SS, from the ungated mean
     - write-port gate branches up to 464.7 against 287.8 after routing
     - +35.6 (``g_take[2]``)
     - +40.2 (``g_slot[2].u_write``)
   * - hold buffers, share of cells
     - 2,899
     - 2,302, 4.3%
     - 2,136, 3.9%
   * - setup and hold after repair
     - -29.3, +12.0
     - -19.6, +9.1
     - -16.6, +11.6

SCH's hold buffers are under 5% of its cells; its port registers spread over 109 ps, more than twice the sign-off's 47.15 ps, led by the write ports' gated branches.
