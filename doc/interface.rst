CARNAC-IMC interface
====================

This document gives what is seen at the ports and registers of ``imc_top``.
All ports but the register port are synchronous to the rising edge of ``clk``.
The register port is synchronous to ``reg_clk``.
Buses that carry one field per port, lane or BNK hold lane i in bits ``[W*i +: W]``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - main clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - pipe reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 1
     - east
     - register port clock, 4 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - east
     - register port reset, active low, asserted asynchronously
   * - ``ing_valid``
     - in
     - 4
     - south
     - a cell is present on port p
   * - ``ing_sop``, ``ing_eop``
     - in
     - 4, 4
     - south
     - first and last cell of a packet
   * - ``ing_bytes``
     - in
     - 4 x 6
     - south
     - valid bytes of the cell, 1 to 32
   * - ``ing_data``
     - in
     - 4 x 256
     - south
     - cell data, byte 0 in bits 7:0
   * - ``ing_queue``
     - in
     - 4 x 6
     - south
     - destination queue, read at the first cell
   * - ``ing_mirror``
     - in
     - 4
     - south
     - mirror request, read at the first cell
   * - ``ing_session``
     - in
     - 4 x 4
     - south
     - mirror session, read at the first cell
   * - ``egr_rd_valid``, ``egr_rd_addr``
     - in
     - 4, 4 x 10
     - north
     - read request of lane i for cell address {bank, index} of BNK i
   * - ``egr_free_valid``, ``egr_free_addr``
     - in
     - 4, 4 x 10
     - north
     - free of cell address {bank, index} of BNK i
   * - ``egr_rd_data_valid``
     - out
     - 4
     - north
     - read data of lane i is present, sampled five edges after its request
   * - ``egr_rd_data``, ``egr_rd_link``
     - out
     - 4 x 256, 4 x 32
     - north
     - cell data and link word
   * - ``dsc_valid``, ``dsc_data``
     - out
     - 5, 5 x 48
     - east
     - descriptor of lane l
   * - ``dsc_ready``
     - in
     - 5
     - east
     - lane l takes a descriptor at this edge
   * - ``hdr_in_valid``, ``hdr_in_data``
     - in
     - 1, 384
     - west
     - header bus from the packet processor
   * - ``hdr_out_valid``, ``hdr_out_data``
     - out
     - 1, 384
     - east
     - header bus, six cycles after its input
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - east
     - register request and write enable
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 12, 32
     - east
     - word address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - east
     - acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and test mode, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - south
     - scan chains

The link word and descriptor fields are given in the specification (CARNAC-IMC specification, sections Cells, pointers and chains, and Descriptor lanes).

Ingress
-------

A cell is transferred on port p at every rising edge of ``clk`` at which ``ing_valid[p]`` is 1.
There is no ready, and the block never refuses a cell by backpressure.
Rules for packets, admission, copies and drops are those of the specification (Intake and admission, Chain ends).

Egress
------

Lane i takes one read request and one free per cycle.
The read data of a request sampled at edge n is presented with ``egr_rd_data_valid[i]`` so that it is sampled at edge n+5.
A read returns the data of the last write of that cell, including a write that is still staged.
Egress must read only cells of chains whose descriptors it has taken, and may free a cell only after its last read of it.
A read may be sampled at the edge that takes its chain's descriptor.
After a ``clk`` reset, ``egr_rd_data`` and ``egr_rd_link`` are 0 from E5 (Resets) until the first read data.

Descriptors
-----------

``dsc_valid[l]`` is held, with stable data, until a rising edge at which ``dsc_ready[l]`` is 1.
``dsc_ready[l]`` may change in any cycle and need not wait for ``dsc_valid[l]``.
Lane l delivers one descriptor per cycle while ``dsc_ready[l]`` is 1.
Every admitted packet gives exactly one descriptor on its port's lane, and every started copy exactly one on lane 4.
On an empty lane with ``dsc_ready`` high, ``dsc_valid`` is first sampled 1 six edges after the edge that samples an original's last cell at the ingress pins, and eight edges after it for a copy.
The lane credit (specification, Descriptor lanes) of a descriptor taken at edge n is usable by a first cell sampled at edge n or later, for its admission on lanes 0 to 3 and for its grant on lane 4.

Header bus
----------

``hdr_out_valid`` and ``hdr_out_data`` at edge n+6 equal ``hdr_in_valid`` and ``hdr_in_data`` sampled at edge n, in every cycle, reset or not.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``:

1. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack`` is 1.
2. The block performs the access in ``clk`` and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may start once ``reg_ack`` is 0.

Writes to read-only or unused addresses are ignored, and reads of unused addresses return 0.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000 + s
     - ``SESSION[s]``, s = 0 to 15
     - RW
     - bit 31 enable, bits 21:16 copy queue, bits 13:0 truncation length in bytes; other bits read 0
   * - 0x100 + 4s
     - ``COPY_STARTED[s]``
     - RO
     - copies started for session s
   * - 0x101 + 4s
     - ``COPY_SKIPPED[s]``
     - RO
     - mirrored packets of an enabled session s with a length above 0 whose copy was not started
   * - 0x102 + 4s
     - ``COPY_TRUNCATED[s]``
     - RO
     - copies of session s ended by a conflict truncation
   * - 0x103 + 4s
     - ``COPY_FULL[s]``
     - RO
     - copies of session s ended by a full buffer
   * - 0x200 + 8p
     - ``PKT_ADMITTED[p]``, p = 0 to 3
     - RO
     - packets admitted on port p
   * - 0x201 + 8p
     - ``PKT_DROPPED[p]``
     - RO
     - packets dropped whole at their first cell
   * - 0x202 + 8p
     - ``ORIG_CELLS[p]``
     - RO
     - original cells written
   * - 0x203 + 8p
     - ``ORIG_TRUNCATED[p]``
     - RO
     - originals ended by a conflict truncation
   * - 0x204 + 8p
     - ``ORIG_FULL[p]``
     - RO
     - originals ended by a full buffer
   * - 0x300 + k
     - ``FREE_DROPPED[k]``, k = 0 to 3
     - RO
     - frees dropped by BNK k (double or stale)

Counters are 32 bits, wrap, and are cleared by a ``clk`` reset only.

Resets
------

Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled 1 after a reset.
Edges E1 to E4 complete the reset, and the block takes ingress cells, egress reads and frees, and descriptor handshakes from edge E5 on.
A packet whose first cell is sampled at E5 is admitted and written whole.
Cells sampled before E5 are ignored and not counted.
The rest of a packet that began before E5 is discarded up to its last cell, or up to a later cell with ``sop``, which starts a new packet.
For example, when a packet's first cell is sampled at E3 and its next cells at E4 to E8, with ``sop`` set again at E5 and ``eop`` at E8, the cells of E5 to E8 are written and delivered as a four-cell packet, which ``PKT_ADMITTED`` counts.
Likewise, with R1 the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is sampled 1, the register port samples ``reg_req`` from R3 on.
``dsc_valid`` and ``egr_rd_data_valid`` are sampled 0 at the fifth rising edge of ``clk`` after ``rst_n`` falls and at every later edge while ``rst_n`` is 0, and ``reg_ack`` is sampled 0 from the second rising edge of ``reg_clk`` after ``reg_rst_n`` falls.
Both resets are asserted asynchronously, and a low pulse shorter than its clock's period resets its domain as a longer one does.
At power-up ``reg_clk`` must run, and ``reg_rst_n`` must be low at a rising edge of ``reg_clk``, before ``rst_n`` is released.
The register port's front end takes its reset only at rising edges of ``reg_clk``, and with an undefined request register there the ``clk`` side can perform a spurious access with an undefined address and data after the release.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two writes for one BNK port in one cycle
     - cannot occur: each of the eight chains owns one slot, a (BNK, port) pair, and its pointer lies in that BNK
   * - two writes for one bank in one cycle
     - cannot occur: the two slots of a BNK hold pointers in different banks
   * - a read and a staged write of one cell
     - the read returns the youngest staged data, including a write that enters staging in the same cycle
   * - a read and a free of one cell in one cycle
     - the read returns the cell's data; the free is taken
   * - a free and an allocation of one index
     - a good free cannot meet one: an index leaves the free list only while its allocated bit is clear, and a free is taken only while it is set
   * - a double or stale free of an index that the free list hands out again
     - decided by the sampling edge T of the free at the egress pins and the edge H at which the index leaves the free list: with T at or before H-2 the free is dropped and counted in ``FREE_DROPPED`` and the new owner keeps the cell; with T at or after H-1 the free is taken, and the index has two owners
   * - a read and a write of one free-list word
     - the read waits one cycle; a word is never read in the cycle it is written
   * - a session table write during a packet
     - the packet keeps the entry latched at its first cell; a first cell that arrives while the write is in progress (from ``reg_req`` rising to ``reg_ack`` rising) may see either entry, and later first cells see the new one
   * - a register access across a ``rst_n`` reset
     - it is acknowledged only after the release, and is performed on the state after the reset (a read of a counter or session returns 0)
   * - a register access across a ``reg_rst_n`` reset
     - ``reg_ack`` falls; the access may be performed once or twice, and a request still high after R3 is served as a new access
   * - a double free, or a free of a cell not handed out since the last reset
     - dropped and counted in ``FREE_DROPPED``
   * - a free of a cell that is allocated but was not read by egress
     - not detectable; egress shares ``rst_n`` and must never send one
   * - copies of four ports ending in one cycle
     - lane 4 delivers them one per cycle in port order

The free list checks a free against the allocated bit as it stands at the start of the check cycle, two edges after the egress pins sample it.
A free that finds the bit clear is dropped and changes no bit, so a hand-out of the same index in that cycle goes ahead.
A bad free that reaches the check after the index has been handed out again cannot be told from the new owner's free, so egress must never send one.
