BNK placement: blockages over the memory channels
==================================================

The routed BNK of bnk-flow-10 kept 742 overflowed edges at global route (M5 597, M3 140), and its worst setup paths ran from a bank's ``sram_select_q`` to ``u_read.rd_data``.
Of the 724 entries in its congestion report, 717 lay between y = 56 and 80 um, at the south mouths of the south macro row and up to 20 um inside it, and they spread over the whole width, over the memories as well as in the channels.
The placer had filled the pin channels with logic, at up to 40% of their free area, and the band in front of the south mouths stood at about 40% (48% after the tree).

The channels were tried in scratch runs (bnk-chan-1, 3 threads) from the synthesized netlist of bnk-flow-10, with the flow scripts at commit 0645a6c, through placement, the tree and the project's global route stage.
Soft blockages over all six channels, the full height of each row, removed the overflow.
Global placement treats a soft blockage as blocked sites, whereas legalization and the repairs ignore it, so hold buffers and repair cells can still be placed beside the memory pins.
The hook is ``PRE_GLOBAL_PLACE_TCL`` (``bnk_place_pre.tcl``), and it finds the channels from the memory placement.

Blocking only the south channels made things worse.
The north channels then held 14 to 45% of their area, and the placed overflow rose from 148 to 571, all of it again in the south row, so the logic in the north channels causes much of the traffic across the south row.
Blocking only the north channels placed without overflow, but the route after the tree kept 197 edges and read -309.9 ps.
A partial blockage (30% allowed in the channels and in 6 um strips in front of each mouth) also cleared the overflow, but needed 14 extra iterations against 7 and read 22 ps worse at global route.
Leaving 5 um open at each end of the channels let cells back into the mouths, and the route after the tree kept 9 edges and read -246.6 ps.

.. list-table:: Placement, tree and global route at SS
   :header-rows: 1

   * - channels
     - placed overflow
     - placed WNS
     - WNS after the tree
     - overflow after the tree
     - WNS / TNS at global route
     - hold at FF
   * - open (bnk-flow-10)
     - 148 (M5 99, M3 49)
     - 0.0 ps
     - +27.1 ps
     - 742 (M5 597, M3 140)
     - -180.9 / -65,664 ps
     - -25.0 ps
   * - all six blocked
     - 0
     - -2.5 ps
     - -42.4 ps
     - 0
     - -93.1 / -4,679 ps
     - -4.2 ps
   * - 30% in the channels and at the mouths
     - 0
     - 0.0 ps
     - +9.1 ps
     - 0
     - -115.2 / -14,708 ps
     - -20.2 ps
   * - all six blocked, 5 um open at each end
     - 0
     - -0.8 ps
     - -31.2 ps
     - 9 (M5 7, M3 2)
     - -246.6 / -33,233 ps
     - -30.1 ps
   * - south row blocked
     - 571 (M5 458, M3 113)
     - -1.8 ps
     - not run
     - not run
     - not run
     - not run
   * - north row blocked
     - 0
     - -3.1 ps
     - +10.6 ps
     - 197 (M5 192, M3 5)
     - -309.9 / -55,786 ps
     - -117.5 ps

The WNS after the tree is the last line of the repair in ``4_1_cts.log``, on placement parasitics.
With all six channels blocked, the band in front of the south mouths fell from about 40 to 31% (48 to 36% after the tree), and the channels held 2 to 9% after the tree, which legalization and the repairs put there.

From the global route log, channels open and all six blocked::

   M3              762944        431456           56.55%             0 /  1 / 140
   M5              789734        352358           44.62%             0 /  2 / 597
   worst slack max -180.9

   M3              762944        476501           62.46%             0 /  0 /  0
   M5              789734        375604           47.56%             0 /  0 /  0
   worst slack max -93.1

.. list-table:: Worst paths at global route, channels open and all six blocked
   :header-rows: 1

   * - endpoints
     - open
     - blocked
   * - ``u_read.rd_data`` from ``sram_select_q``
     - -180.9 ps
     - -10.6 ps
   * - ``u_read.rd_data`` from any start
     - -180.9 ps
     - -73.3 ps
   * - free-list ``allocated_bits``
     - -167.4 ps
     - -24.5 ps
   * - memory inputs (``wd_in``)
     - -43.5 ps
     - -93.1 ps
   * - clock gate enables
     - -9.7 ps
     - -64.3 ps

The read and free-list paths no longer detour, but the write data now has to reach the memory pins from the bands, and the clock gate enables are longer.
The cells spread over the whole width of the bands, so the flop insertion delay at SS rose from 458 to 488 ps (range 430 to 587 ps), and the memory clock branches missed their 60 ps lead by up to 50.7 ps against 30.9 ps.
Global route took 4 minutes against 33, and the wirelength rose from 875,906 to 904,176 um.
Design area after the tree was 18,899 um2 (55%) against 18,726 um2 (54%).

Detailed routing, the ECO and sign-off were not run on the blocked placement.
The write paths and clock gate enables need the timing repair after the tree, and the clock branches need their own look.
