CARNAC-IMC specification
========================

CARNAC-IMC is the ingress mirror copier and shared cell buffer of one switch pipe.
Four ingress ports write 32-byte cells into a buffer of 4,096 cells (128 KiB), kept as linked cell chains.
A mirrored packet is written twice as it arrives, once as its original chain and once as a copy chain that ends at the session's truncation length.
Egress reads cells back over four read lanes, one for each buffer partition, and returns the freed cells.
Descriptors of finished packets leave on five valid/ready lanes.
The block runs at 1.06 GHz (period 943 ps) in ASAP7 and is built as three levels.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - contents
   * - BNK
     - ``imc_bnk``
     - ``u_bnk0`` to ``u_bnk3``
     - 22,000 each
     - four banks, write staging, read port with forwarding, free lists, header bus stage
   * - SCH
     - ``imc_sch``
     - ``u_sch``
     - 22,000
     - intake, session table, chain builder, dual-write scheduler, pointer caches
   * - top
     - ``imc_top``
     -
     - 10,000 own
     - edge registers, egress read pipeline, descriptor lanes, register port, counters, resets

BNK is hardened once and placed four times with one constraint set.
Ports and registers are listed in the interface document (CARNAC-IMC interface).

Cells, pointers and chains
--------------------------

A cell pointer is 12 bits: BNK number (bits 11:10), bank number (9:8) and cell index (7:0).
Inside a BNK, and on the egress lanes, the 10-bit cell address is the bank and index.
Each bank stores a cell's 256 data bits in two 256x128 SRAMs (bytes 0 to 15 and 16 to 31) and its link word in a 256x32 SRAM at the same index.
Cell data and link word are always written in the same cycle.

.. list-table:: Link word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - next
     - pointer of the next cell of the chain; for the last cell, the head of the chain's next packet, or 0 where the chain is left without a pointer (Dual-write scheduler)
   * - 17:12
     - bytes
     - valid bytes in this cell, 1 to 32
   * - 18
     - start
     - first cell of the packet
   * - 19
     - end
     - last cell of the packet
   * - 20
     - copy
     - the cell belongs to a copy chain
   * - 21
     - truncated
     - the chain ended early (set on its last cell only)
   * - 30:22
     - zero
     -
   * - 31
     - parity
     - even parity: the XOR of all 32 bits is 0

Each ingress port has two chains in SCH, one for originals and one for copies, eight chains in all.
A chain normally holds one preallocated pointer.
A cell is written at the chain's preallocated pointer, and in the same cycle the chain preallocates the pointer of its next cell, which is written into the link word.
The pointer that a chain preallocates at the last cell of a packet becomes the head of the chain's next packet.
A chain that holds no pointer, after a failed preallocation, requests one in every cycle until it gets one, whether or not it writes.

Intake and admission
--------------------

SCH registers each port's cell at its edge, frames and classifies it in an intake stage, and schedules it in the next cycle, so a cell leaves SCH's write port registers three edges after it enters.
The intake stage registers everything that does not depend on the allocation round: the packet framing, the byte count, the session entry, the lane 4 credit of a mirrored first cell and the copy's length cut.
The cut of a first cell comes from the session's length, and the cut of a later cell from the length that remains after the round of the cell before it.
Ingress has no backpressure, so originals never stall.
A port is idle after a reset and between packets, and only a cell with ``sop`` starts a packet there.
A cell without ``sop`` on an idle port is discarded.
Inside a packet ``sop`` is ignored, and the packet lasts until the cell with ``eop``.
A cell that is not the last of its packet should carry 32 bytes, and the byte count is stored as given in either case.
A packet has at most 511 cells and 16,383 bytes, and longer packets wrap the descriptor's counts.

The first cell of a packet is admitted when the port's original chain holds a pointer and the port's descriptor lane has a credit.
A lane credit returned by the top is usable from the cycle after it arrives in SCH's credit register, so that admission reads registered credit levels only.
An admitted packet takes one lane credit at its first cell.
A packet that is not admitted is dropped whole, all its cells are discarded and it is counted once as dropped.

The first cell also decides the copy.
A copy is started when ``ing_mirror`` is 1, the session entry of ``ing_session`` is enabled with a truncation length above 0, the packet is admitted, the port's copy chain holds a pointer and lane 4 grants it a credit.
Lane 4 grants its credits in the intake stage, to mirrored first cells in port order, and every port with a mirrored first cell of an enabled session with a truncation length above 0 counts in that order, whether its packet is then admitted or not.
Port p is granted a credit when lane 4 holds more credits after the current round than there are such first cells on ports 0 to p-1.
Granting before admission keeps the lane 4 count and the original's admission out of the allocation round.
A started copy takes one lane 4 credit.
A mirrored packet whose copy is not started for any other reason than a disabled session or a zero length is counted as a skipped copy of its session.
The session entry (truncation length and copy queue) is latched into the copy chain at the first cell, so a change of the session table applies from the next packet.

The copy writes the same cells as the original, in the same cycles, until it reaches its truncation length.
The cell at which the copy's byte total reaches or passes the truncation length is its last, and its byte count is cut so that the copy holds exactly the truncation length.
A copy of a packet that is no longer than the truncation length is a full copy that ends with the packet.
Cells of the packet after the copy's end are written by the original alone.

Chain ends
----------

A chain ends normally at the packet's last cell, or the copy's last cell.
A preallocation can fail: the chain then finds no bank (see the scheduler below) for its next pointer.

* An original that fails to preallocate while its packet continues ends at the current cell, which is written as its last cell with the truncated flag.
  The rest of the packet is discarded.
* A copy that fails to preallocate while it continues ends likewise, marked truncated, and the original goes on.
* When an original ends early, a copy of the same packet that is still running ends at the same cell, marked truncated.
  A copy whose last cell by its length is that cell ends normally.
  If the copy was served in that round, it keeps the new pointer, which is also the next pointer of its last cell.
* A failure at the last cell of a chain leaves the chain without a pointer, which costs nothing until its next packet.

An early end is a buffer-full end when, in that cycle, every BNK reports a free level of 0 and every pointer cache in SCH is empty.
Any other early end is a conflict truncation.
Conflict truncations of originals, buffer-full ends of originals, conflict truncations of copies and buffer-full ends of copies are counted apart.

While the rest of the buffer is full, a BNK whose slots both hold copies without a pointer and whose only serving bank is one bank keeps that bank's free cells, up to a bank's 256, until egress frees a cell of another of its banks.
No copy may take the BNK's last serving bank, and no original can move in, because no slot is open and no copy holds a pointer to exchange, so every packet is dropped until that free.
Because the BNK still reports a free level above 0, ends in that state count as conflict truncations.

Dual-write scheduler
--------------------

Each BNK has two write ports from SCH, so there are eight write slots, each a (BNK, port) pair.
Every chain owns exactly one slot at all times, and a chain's pointer always lies in its slot's BNK.
Two writes therefore never meet on one BNK port.
The two slots of a BNK always hold pointers in different banks, so two writes never meet on one bank either.
Slots and pointers move together.

After reset the original chain of port p owns slot (BNK p, port 0) and the copy chain of port p owns slot (BNK (p+2) mod 4, port 1).

In every cycle the scheduler makes one allocation round.
A chain needs a pointer in a cycle when it writes a cell or holds no pointer.
A bank can serve an original when it has a staging credit and a cached free pointer.
A bank is spare when it has two credits and two cached pointers, so that it can still serve an original after one take.
A copy must leave its BNK able to serve an original, so a copy takes a bank only when, after every pick of the round in that BNK, another bank of the BNK can still serve an original.
That bank is either a serving bank that no slot of the BNK picks in the round, or the spare bank that the other slot picks.
The other slot's held bank counts, because the original there can take that bank again when it writes.
Within its BNK a chain takes the serving bank with the most credits (the lower bank number on a tie) and pops one pointer of that bank's cache.

The round reads registered bank tables only, which count every credit that arrived at SCH's ``crd_return`` pins before the round's cycle (Staging credits).
For every BNK and either kind of chain they hold the best serving bank, the best with any one bank left out, and the best after the best bank of either kind has been taken, each with a flag that such a bank exists.
From these every slot has three candidate banks before the round starts: one for when the BNK's other slot keeps its pointer, which leaves out that slot's bank, one for when this slot picks first, and one for when the other slot picks first, which leaves out the other slot's best bank.
The candidates of a copy follow from the number of serving banks in its BNK:

.. list-table:: Copy candidates
   :header-rows: 1

   * - case
     - serving banks
     - bank taken by the copy
   * - other slot keeps its pointer
     - two or more
     - best serving bank other than the held one
   * - copy picks first
     - three or more
     - best serving bank
   * - copy picks first
     - two, at least one of them spare
     - the bank that is not spare, or the best bank when both are spare
   * - original picks first
     - three or more, or two of which the original's bank is spare
     - best serving bank other than the original's
   * - another copy picks first
     - three or more
     - best serving bank other than that copy's

In every other case the copy gets no candidate.
Where a copy picks first out of two banks, it leaves the spare bank to the original, which then keeps a credit for its next cell.
The rule for a copy behind another copy is stricter than needed, so that the copy's pick of the other slot stays off the path of the registered candidates.
The round itself only decides which candidate each slot takes and which chain moves.

The round order puts chains that write a cell and continue their packet first, then originals before copies, then ports in an order that rotates by one every cycle.
The round runs as follows:

1. Every chain that needs a pointer tries its own slot.
   Where both slots of a BNK need a pointer, the slot whose chain comes first in the order picks first.
2. Of the chains that need a pointer and are not served in their own slot, the first in the order is the mover.
   Chains without an exchange at a fixed place (step 3) come first, so the mover has one only when every such chain has one.
   Among those, a chain that continues its packet or is not calm comes before a calm one, and the round order decides the rest.
   It takes the best of the open slots and idle copies that it may take, ranked as below.
   A slot is open when its chain was served there in this round and does not continue a packet (it writes its last cell or holds no pointer).
   An original may take any open slot.
   A copy may take only the open slot of another copy, whose bank was picked under the copy rule, so a copy never costs an original.
   The mover takes the slot with its bank and pointer, and the chain it displaces takes the mover's old slot and holds no pointer.
   An idle copy is a copy chain that holds a pointer, is not inside a packet and does not need a pointer in this round.
   In an exchange the mover takes over that chain's pointer, credit and reservation, and the copy chain takes the mover's old slot and holds no pointer.
3. Every other chain that is not served in its own slot exchanges with a calm idle copy at a fixed place, if there is one, in every BNK of the round at once.
   A chain that continues its packet or is not quiet exchanges with the copy in the other slot of its BNK.
   Failing that, a chain that continues its packet or is not calm exchanges with the copy in the slot of the same port number in the neighbouring BNK (BNK k exchanges with BNK k XOR 1), unless the other slot of that copy's BNK claims it first.
   The mover never takes a copy that such an exchange of another chain needs, and its own exchange partners stay among its targets.
4. An idle copy in the BNK of its own port's original changes slots with an idle copy in another BNK whose other slot does not hold that original, at most once in a round.
   Both keep their pointers, so the copy does not start its next packet in step with its original in one BNK.
   A copy stays where an exchange of the round could need it.
   No copy changes slots in a round in which a chain that needs a pointer lacks a candidate bank in a case that the round can choose, because the mover could then need any idle copy, so a round that moves copies has no mover and no exchange.
   The pair is chosen in the round before, and changes slots only when both copies still qualify in the round of the change, so that the choice among pairs stays out of the round.

A chain is calm when the cell in SCH's edge register does not start a packet of that chain in the next round (a first cell for an original, a mirrored first cell of an enabled session with a truncation length above 0 for a copy).
A calm chain is also quiet when that cell continues a packet past the next round, so that its port starts none of the chain's packets in the next two rounds.
A mover that does not continue its packet displaces only a calm chain, because it needs its pointer only for its next packet, and it exchanges with an idle copy only when it is not quiet itself.
A quiet mover that does not continue displaces only a quiet chain, so that no such mover takes a slot from a chain whose port starts a packet sooner than its own.
A calm mover that does not continue also displaces a chain only when the registered bank tables give the mover's BNK a best bank for the displaced chain's kind.
The displaced chain lands in that BNK without a pointer, and would otherwise find none there when its port starts its next packet.
A displaced chain needs a round or more to preallocate afresh, so among the targets of a mover the best is, in this order:

* a quiet chain, then a calm chain, then any other,
* a chain that lands in a BNK whose registered bank tables have a best bank for its kind,
* for an original, in a BNK that holds no other original, and then an open slot before an idle copy,
* for a copy, an open slot before an idle copy, and then in a BNK that does not hold the same port's original,
* ranked higher by free level of the BNK, then by the credits of the best bank for originals,
* the lower slot number.

An open slot is one that needs a pointer and an idle copy one that does not, so this order is known before the round.
An original mover keeps out of a BNK that holds another original before it weighs open slots against idle copies, because two originals in one BNK at a low free level can both find no bank in the same round, and only one of them can move.
A continuing mover therefore takes the pointer of a calm idle copy before the fresh pointer of an open slot whose port's next first cell is already waiting.
An exchange lets a continuing chain go on at the cost of an idle copy, which misses the start of its next copy only when no quiet or calm copy is available.
A continuing chain that is neither served in its own slot nor moves to another slot ends early (Chain ends).
No other chain changes slot.
The ranking of slots is registered from the free levels and bank tables of the previous cycle, because it only orders slots that can serve.
A chain that fails to preallocate writes 0 as the next pointer of its cell.
A chain displaced in the round of its last cell writes 0 as that cell's next pointer.
Because of the exchange, the next pointer of a copy's last cell can later head an original's packet, so egress must stop at the end flag.

Staging credits
---------------

Every bank has ``WR_STAGE_DEPTH`` staging credits, counted in SCH.
A preallocation takes one credit of the chosen bank.
BNK returns the credit through its credit register when the write at that pointer reaches its SRAM.
SCH's ``crd_return`` inputs have no edge register, so a returned credit is added to the bank table at the edge that ends the cycle in which it arrives, and is usable by the round from then on.
The bank table holds the credit levels and the best banks of every BNK in registers at the start of each round, which the round needs to fit the 943 ps period.
A credit is therefore away from SCH's decision to its return: SCH output register, BNK input register, SRAM write or staging, BNK credit register, SCH bank table.
For a direct write the credit is usable again four rounds after the round that writes the cell, and later while egress reads the bank.
Because every write holds a credit from its preallocation until its SRAM write, a bank's staging FIFO can never overflow.

The preallocation comes at least one round before the write, so a slot that writes in every cycle keeps five credits away, and the two slots of a BNK ten.
``WR_STAGE_DEPTH`` is 3, which gives 12 credits for each BNK.
In the sustained run (Sustained run) every port writes in three cycles of four, so an original and a running copy in one BNK keep about eight credits away and leave about four, spread over four banks.
Two credits in one bank outside the other slot's bank are then rare, which is why the copy rule counts serving banks across the BNK instead (Dual-write scheduler).
An edge register on ``crd_return`` would add a round to the loop and leave about three credits, with which the copy rule refuses a running copy often enough to lose copies in the sustained run.
A depth of 2 (8 credits) does not cover the loop.
The loop is not covered when both slots of a BNK write in most rounds for several rounds, as when all four ports are busy while four copies run, whether the ports' idle edges are staggered or fall at random.
Ten credits are then away, and a continuing copy whose BNK has no second serving bank for the original ends early, marked truncated, when no open slot or idle copy is left to exchange with.

Pointer caches
--------------

SCH keeps a cache of free pointers for every bank, 16 in all.
A cache asks its BNK for one pointer by a one-cycle pulse on ``fp_req`` and counts the pointers that it has asked for and not received, so that it never overflows.
BNK sends up to two pointers per cycle on ``fp_valid`` and ``fp_addr``, at most one of each bank, chosen among the banks that are ready from a start that rotates every cycle (Free lists).
A pointer enters its cache at the edge after it arrives in SCH's pointer register and can be popped from the next round on.
Each cache keeps the parity of every index it holds, so that the parity of a next pointer is known before the round.
The bank table also records whether the cache will hold two or more pointers in the next round, which with two credits makes the bank spare.
After reset every cache holds fixed pointers (see Resets).

Each BNK also reports its free level on ``fp_level``: 0 when its free lists are empty, otherwise 1 + min(6, free cells / 128).
A BNK queues at most 15 requests for each bank, which SCH's caches never exceed.
It hands out at most one pointer of a bank per cycle, and the free level counts a freed index once it is in the FIFO.

Sustained run
-------------

The sustained run is the workload on which the block's throughput, truncation and copy goals are set.
It is any traffic of the following form, and the goals hold for all of it.

* Every port offers a cell at three of every four edges.
  Each port runs at a phase of its own, so the ports' idle edges may fall at any edge, together or apart, inside a packet or between packets.
* Packets are 1 to 8 cells long, or 2 to 47 cells long.
* Every fourth packet is mirrored, counted either on each port or over all ports.
* Every session that a mirrored packet names is enabled, with a truncation length that makes its copy a full copy.
* ``dsc_ready`` is high on every lane.
  Egress reads the chains whose descriptors it has taken in any order, one cell per lane and cycle, and frees each cell after its read.

.. list-table:: Sustained-run goals
   :header-rows: 1

   * - figure
     - meaning
     - goal
   * - ``orig_cells_per_kcycle``
     - original cells written per 1000 cycles
     - at least 3,000, every cell offered
   * - ``conflict_truncations``
     - conflict truncations of originals and copies (Chain ends)
     - 0
   * - ``copy_cells_missing``
     - copy cells that the workload asks for (every cell of a mirrored packet up to its session's truncation length) less the copy cells written
     - 0

BNK
---

Write ports and staging
^^^^^^^^^^^^^^^^^^^^^^^

Both write ports are registered at the BNK's edge.
Each bank has a write staging FIFO of ``WR_STAGE_DEPTH`` entries.
A write that finds its bank not read in that cycle and its FIFO empty goes straight to the SRAM.
Otherwise it enters the FIFO.
A bank writes the oldest staged entry to its SRAM in every cycle in which it is not read.
A read has priority over a staged write at its bank.
Each SRAM write, direct or from staging, returns one credit of its bank.

Read port and forwarding
^^^^^^^^^^^^^^^^^^^^^^^^

The read port takes one request per cycle from its egress lane, registered at the BNK's edge, and returns cell data and link word at a fixed latency through the BNK's output register.
A read whose address matches a staged write of its bank returns the data of the youngest matching write, including a write that enters staging in the same cycle.
Otherwise it returns the SRAM's contents.
A read of a cell that was never written since reset returns undefined data.
Between reads the output register keeps the last read's data, with ``rd_data_valid`` low.

Free lists
^^^^^^^^^^

The free list of each bank is a FIFO in a 64x64 1R1W register file with eight 8-bit indices in each word.
The allocated bit of a freed cell is checked and cleared in the cycle after the BNK's input register takes the free, and the index is written into its slot through the write mask in the next cycle.
A word is never read in the cycle it is written, so a read that would meet a write waits one cycle.
After reset a counter hands out the bank's indices in order, starting after the indices held as reset values, and the FIFO is used once the counter has handed out every index.
The FIFO has 512 slots, more than the 256 cells of a bank, so it never overflows.

A bank can hand out an index while its counter is active, or while its head word is loaded and the FIFO holds an index.
It is ready when it can hand out and a request is queued for it or arrives from the BNK's input register in that cycle.
The pointer choice grants the first two ready banks from a start that rotates by one bank every cycle, and a granted bank hands out its index in the same cycle.
Whether a bank can hand out, and whether requests stay queued for it, are registered at every edge from the values that its counter, FIFO pointers and request queue take at that edge.
Each is prepared from the bank's own state for a grant and for none, and the grant selects one.
The choice thus sees two registers and the request register of each bank, and no bank's counter or FIFO pointers reach another bank's grant across the BNK.
A hand-out falls in the same cycle as with ready decoded from that state.

Each BNK keeps one allocated bit per cell.
The bit is set when the index leaves the free list (to SCH's cache, or as a reset value) and cleared by a free.
Egress frees one cell per cycle.
A free of a cell whose bit is clear (a double free, or a free of a cell that was not handed out since the last reset) is dropped and reported on ``free_drop``, which the top counts.
A dropped free changes no allocated bit, so a hand-out of its index in the same cycle sets the bit as usual, and only a taken free clears one.

Header stage
^^^^^^^^^^^^

The header bus stage is one 385-bit register (valid and 384 data bits), the only header flop in a BNK.
It has no reset and passes headers through a reset.

Top
---

The top registers its ports at the die edge, except ``dsc_ready``.
Every partition port except the header bus and SCH's ``crd_return`` inputs is registered at the partition's edge as well.

Egress read pipeline
^^^^^^^^^^^^^^^^^^^^

Egress lane i serves BNK i.
A read request at the top pins returns its data and link word five cycles later: top input register, BNK input register, SRAM, BNK output register, top output register.
Frees take the same input registers and reach the BNK's free list one cycle after its input register.

Descriptor lanes
^^^^^^^^^^^^^^^^

Lanes 0 to 3 carry originals of ingress ports 0 to 3, and lane 4 carries copies.
A descriptor is sent when its chain's last cell has been written.
Each lane has an 8-entry FIFO in the top and an output register at the east edge.
SCH holds 8 credits for each lane and the top returns one credit for every descriptor it delivers, so an admitted packet always finds room.
Copies can end on four ports in one cycle, so SCH queues lane 4 descriptors in a queue of 8 entries and sends at most one per cycle, in the order of their last cells and, within a cycle, in port order.

``dsc_ready`` goes from its pin straight to the lane's FIFO pop and output register enable, because a registered ready cannot carry one descriptor per cycle.
A lane delivers one descriptor per cycle while ``dsc_ready`` is high.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - head pointer
   * - 25:12
     - byte length of the chain
   * - 34:26
     - cell count of the chain
   * - 40:35
     - queue: ``ing_queue`` of the first cell, or the session's copy queue for a copy
   * - 42:41
     - ingress port
   * - 43
     - copy
   * - 44
     - truncated
   * - 47:45
     - zero

Register port
^^^^^^^^^^^^^

The register port runs on ``reg_clk`` with a four-phase request and acknowledge handshake.
``reg_req`` is synchronized into ``clk`` with a two-flop synchronizer, and the acknowledge back into ``reg_clk`` likewise.
Address, write data and ``reg_we`` are held stable by the requester while ``reg_req`` is high, and the ``clk`` side samples them once its synchronized request is seen.
Read data is held in a ``reg_clk`` register that loads when the synchronized acknowledge rises.
The session table is in SCH and is reached over the register bus ``rb_*``.
The counters are in the top.
Register reads have no side effects, so an access repeated after a reset is harmless.

Counters
^^^^^^^^

The top counts the events that SCH reports on ``evt_*``, per port and per session, and the bad frees that each BNK reports.
Every counter is 32 bits wide, wraps, and is cleared by a ``clk`` reset.
Several ports can hit one session counter in one cycle, and the counter then adds them all.

Resets
------

``rst_n`` is the pipe's reset, shared with egress and the packet processor.
``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through two-flop reset synchronizers in the top.
The synchronized ``clk`` reset passes one distribution register in the top and one input register in each partition, and the top's own logic takes it through two registers as well, so all ``clk`` logic leaves reset on the same edge.
All other flops use synchronous reset, because ASAP7 scan flops have no asynchronous reset.
The clock gate wrapper opens while reset is asserted, so that state behind a closed gate still takes its reset.
``test_mode`` bypasses both reset synchronizers.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - The buffer is emptied: free lists, allocated bits, staging, credits, pointer caches, chains and descriptor lanes return to their reset state.
       The session table and all counters are cleared.
       Ingress cells, egress reads and frees are ignored until the block leaves reset, and the rest of a packet that began before then is discarded up to its last cell or up to a later cell with ``sop``, which starts a new packet (interface, Resets).
       Header stages keep passing.
       A register access in progress is completed after the release.
   * - ``reg_rst_n``
     - Only the register port's ``reg_clk`` front end is reset: ``reg_ack`` falls and ``reg_req`` is ignored until the release.
       An access that was in progress may be performed once or twice, and a request still high after the release is served as a new access.
       Buffer, session table and counters keep their contents.

After a ``clk`` reset every chain holds a distinct fixed pointer with its credit taken, and every pointer cache holds four fixed pointers, so that a packet in the first cycle after reset is written whole.
The chain in slot (k, j) holds index 0 of bank j of BNK k.
The cache of bank b of BNK k holds indices 1 to 4 when bank b holds a chain pointer (banks 0 and 1) and indices 0 to 3 otherwise.
Each bank's counter starts after its reset values, at index 5 for banks 0 and 1 and at index 4 for banks 2 and 3.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - top port, south edge centre
     - 943 ps
     - everything but the register port front end
   * - ``reg_clk``
     - top port, east edge
     - 4 ns
     - register port front end, asynchronous to ``clk``

Mode ``func`` times both clocks at these periods.
Mode ``shift`` times every clock at 10 ns with ``test_mode`` at 1.
``scan_en`` is not held in mode ``shift``, because it switches between shift and capture cycles, so its paths into the scan flops and clock gates are timed from its input delay at the shift period.
Uncertainty is 28 ps for setup and 8 ps for hold.
Corners are SS (setup), FF (hold) and TT (power), with 5% OCV and a 10% derate on the SRAMs, which have only a typical view.

Each partition builds its own tree from its ``clk`` pin, and its timing views carry the mean clock latency of its registers at each corner.
The top builds a tree for its own registers only, then drives each partition's ``clk`` pin from the port through a buffered branch of its own.
The branches are timed so that every partition's registers are clocked with the top's at SS: the top's registers are delayed at the root until they are no earlier than the latest partition, and each branch takes delay buffers until its partition catches up.
Port budgets of every level count from the mean clock arrival at its own registers, so partitions and top that are clocked together see each other's budgets as written.

Clock trees
^^^^^^^^^^^

Each level's tree is planned from its registers and gates and measured with the project's clock report (``4_clock.rpt`` of each level's tree stage).

.. list-table:: Clock tree targets
   :header-rows: 1

   * - figure
     - target
   * - register insertion at SS, spread across a level
     - about 50 ps
   * - port register insertion at SS, spread
     - within the sign-off's port-register skew limit (47.15 ps)
   * - BNK flop insertion at SS
     - near 300 ps
   * - gated branch mean against the ungated mean
     - within about 25 ps, by the tree itself
   * - BNK memory clock lead at FF
     - 55 ps, met within about 15 ps at every memory
   * - hold buffers after the tree
     - under 5% of the level's cells
   * - partition mean register arrival at the top
     - one common arrival within about 10 ps, with the top's port registers

Synthesis gives each enable one clock gate, wherever its registers are placed.
A BNK staging entry's 296 registers lie bit by bit between the write ports, the bank's SRAMs and the read port, so they spread over the whole block and their gate drives a net across it.

Hold repair after the tree keeps a margin above the hold uncertainty for what routing takes back.
The margin is set from the change of each endpoint's hold slack between the tree stage and the global route: of the endpoints within 40 ps of a hold miss at the tree stage, the global route took 2.1% of BNK's more than 20 ps further (bnk-flow-14) and 1.4% of SCH's more than 12 ps (sch-flow-17), so BNK keeps 20 ps and SCH 12 ps.
At the top the global route's parasitics leave out much of the clock wiring, so the top's margin is set against the extracted block instead: from the tree stage to the extracted top-flow-14, 1.2% of those endpoints lost more than 12 ps and none more than 20 ps, so the top keeps 12 ps.
SCH's ECO on the routed block repairs the rest with hold buffers before it routes the block again.
BNK's ECO changes threshold voltages alone and repairs no hold, so what its routing takes back stays (2.0 ps at FF in bnk-flow-15).
A larger margin buys a delay cell for every endpoint below it: 20 ps put one on a scan input between two flops of one leaf whose slack was 18.4 ps.

The trees are balanced on estimated parasitics, so the estimate of a clock wire decides where each branch lands once the block is extracted.
The platform's M5 figures (19.3 ohm/um, 0.172 fF/um) put top-flow-15's registers 44.5 ps later at SS than its extraction, and the groups on the top's trunks up to 49 ps later than the rest.
Extraction of that block's clock nets gives 21.5 ohm/um and 0.096 fF/um on the trunks, which run on M4 and M5 with few neighbours, 42.6 ohm/um and 0.144 fF/um on the nets of the tree itself and 77 ohm/um and 0.161 fF/um on the leaves.
The top therefore estimates its clock wires at 21 ohm/um and 0.100 fF/um.
On top-flow-15's routed netlist these figures brought the mean register arrival at SS within 6.5 ps of extraction, and each register's offset from the mean within 7.9 ps on half of the registers and within 16.7 ps on 95% of them, against 12.3 and 42.4 ps with the M5 figures (``make clock-rc-fit-imc_top``, which also shows that lower capacitance moves the mean away and higher resistance the groups apart).
The partitions keep the M5 figures, since their clock nets run among dense logic and extract at 0.195 to 0.212 fF/um (bnk-flow-15, sch-flow-17).
Built with them, top-flow-16 met the port-register skew limit, but its own registers came out 21.7 ps later than the tree stage estimated, so the partitions matched to that estimate ran 28 to 55 ps ahead of them.

Scan chains are stitched by location after global placement and ordered again after the tree, so that the flops of one clock leaf follow each other in a chain.
A scan input then sees the skew between two leaves only where its chain moves from one leaf to the next.

The memories' lead is stated at FF, where their hold binds.
An SRAM input launched by a flop must hold for the SRAM's hold time after the SRAM's clock edge, so the lead must cover the hold time with its 10% derate (55 ps), the hold uncertainty (8 ps), OCV on the branches below the point where the memory branch leaves the tree (about 6 ps for two branches of 60 ps at FF) and the launching flops' early spread (about 15 ps at FF), less the flops' clock-to-output (26 ps for SDFHx1 at FF with its early derate) and the wire (about 2 ps).
That gives 56 ps, and the lead is built at 55 ps at FF.
The lead is buffer delay, so at SS it is about twice as large, which the SRAMs' input paths must allow for in setup while their read paths gain it.

Full scan uses 24 chains: four in each BNK, four in SCH, three for the top's ``clk`` flops and one for its ``reg_clk`` flops.
Scan ports stand in the RTL of every level, with outputs tied low until scan is stitched after placement.
Clock gates are ICG cells behind a wrapper, with the test enable driven by ``scan_en``.

Floorplan
---------

The die holds the four BNK instances abutted in one row, all in orientation R0, with SCH below the middle of the row.
Ingress enters on the south edge, the egress read lanes and frees use the north edge, and descriptors and the register port are on the east edge.
The header bus enters on the west edge, passes from pin to abutted pin through the four BNKs, and leaves on the east edge.

Outlines
^^^^^^^^

Both partition outlines are rectangles fixed at RTL freeze, so that the partition's synthesized netlist, macros included, fills 52% of its core.
The standard-cell area is the cell count times one area per cell, measured at first synthesis as the mean over the BNK and SCH netlists, so that neither outline is drawn tighter than the other.
Until then the planning figure is 0.14 um2 per cell, an estimate in which about a quarter of the cells are scan flops of 0.36 um2.
The width of each outline is set by its macros or its pins, and the height follows from the area.

.. list-table:: Macros of one BNK
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x128`` (cell data)
     - 16.72 x 84
     - 8
     - 11,236
   * - ``fakeram7_256x32`` (link words)
     - 8.36 x 42
     - 4
     - 1,404
   * - ``fakeregfile_64x64`` (free list)
     - 8.36 x 28
     - 4
     - 936
   * - total
     -
     - 16
     - 13,576

.. list-table:: Outlines at the planned 22,000 cells and 0.14 um2 per cell
   :header-rows: 1

   * - level
     - width
     - height
     - outline
   * - BNK
     - 130 um, from the macro rows
     - (22,000 x 0.14 + 13,576) / (0.52 x 130) = 246 um
     - 130 x 246 um
   * - SCH
     - 200 um, from the write pin windows
     - (22,000 x 0.14) / (0.52 x 200) = 30 um
     - 200 x 30 um
   * - die
     - 4 x 130 + 2 x 12 = 544 um
     - 12 + 246 + 12 + 30 + 12 = 312 um
     - 544 x 312 um

Placement, repair and the clock tree add cells after the outlines are fixed, so the placed utilization ends above 52%.

At RTL freeze the outlines are drawn from the netlists themselves: the synthesized cells after the scan swap, macros included, over the core, as ``make check-utilization`` measures them on the floorplan database.
Each width is kept, each height is rounded up to the 2.16 um grid on which the top places partitions, and 1.08 um margins keep the core on the row and site grid.
The BNK width is then rounded up to a multiple of 0.432 um, the least common multiple of the site and of the vertical track pitches (M3 0.036 um, M5 0.048 um), so that the pins of all four abutted copies meet the top's tracks; at 130 um the clock pins of the second and third copies lay between M5 tracks.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - level
     - cells and macros
     - core
     - utilization
     - outline
     - die_area_um2
   * - BNK
     - 25,906 cells and 16 macros, 17,930 um2
     - 127.872 x 270.0 um
     - 51.9%
     - 130.032 x 272.16 um
     - 35,389.5
   * - SCH
     - 45,644 cells, 6,466 um2
     - 181.656 x 69.12 um
     - 51.5%
     - 183.816 x 71.28 um
     - 13,102.4
   * - die
     -
     -
     -
     - 542.322 x 379.08 um
     - 205,583.4

BNK
^^^

Inside a BNK the macros stand in two rows of two banks, banks 0 and 1 in the south row and banks 2 and 3 in the north row.
From west to east a row holds the two data SRAMs of its first bank across a pin channel, a column with that bank's link SRAM and free-list register file stacked, a second pin channel, the same column of the second bank, and the two data SRAMs of the second bank across a third channel.
Every macro has its pins on its west edge in R0, so the west macro of each facing pair is mirrored.
The row is 4 x 16.72 + 2 x 8.36 + 3 x 12 = 119.6 um wide, and a margin of 5.2 um on each side keeps the macros clear of the abutment edges, which gives the outline width of 130 um.

Each channel is 12 um wide and 84 um tall.
A data channel faces 534 macro pins and a link and free-list channel 566, which makes 3,268 per BNK.
The macros block M1 to M4 only, so routes leave the channels and cross the other row on M5 and M6.
Every macro has a placement keep-out of 2 um, which keeps pin access clear on both sides of each channel.

.. list-table:: Macro orientation
   :header-rows: 1

   * - macro
     - pins to the west
     - pins to the east
     - reason
   * - data and link SRAMs
     - MX
     - R180
     - inputs at the south end, next to the write staging, and outputs at the north end, next to the read port
   * - free-list register files
     - R0
     - MY
     - inputs at the north end, where frees arrive, and outputs at the south end, where pointers leave for SCH

.. list-table:: BNK bands, from the south edge
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - south band
     - 0 to 40
     - write port registers, staging FIFOs, credit returns and free pointers to SCH
   * - south row
     - 40 to 124
     - banks 0 and 1
   * - middle band
     - 124 to 136
     - header register
   * - north row
     - 136 to 220
     - banks 2 and 3
   * - north band
     - 220 to 246
     - read port, forwarding, read output register, free port

The south band holds most of the BNK's flops and takes any change of the outline height at RTL freeze.

.. list-table:: BNK pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
   * - south
     - ``wr0_*``, ``wr1_*``, ``fp_req``, ``fp_valid``, ``fp_addr``, ``fp_level``, ``crd_return``
     - 631
     - x = 30 to 100 um, M5
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 12
     - outside the write window
   * - north
     - ``rd_*``, ``free_valid``, ``free_addr``, ``free_drop``, ``rd_data_*``
     - 312
     - M5
   * - west
     - ``hdr_in_valid``, ``hdr_in_data``
     - 385
     - y = 118 to 142 um, every second track of M4 and M6
   * - east
     - ``hdr_out_valid``, ``hdr_out_data``
     - 385
     - the same heights as the west edge

The write window at x = 30 to 100 um is the part of the south edge that lies over SCH in both inner instances, so their write ports cross the channel straight.
The header pins of the two edges sit at equal heights, so that abutted neighbours meet pin to pin without a top route.
The 24 um span of these pins offers 437 places for 385 pins.
The header register stands in the middle band, and the bus runs on M6 over the band and the ends of the macro rows beside it.

SCH
^^^

SCH has no macros.
Its width is set by the windows of the inner BNKs on its north edge.
With SCH centred under the row, the part of a BNK's south edge that lies over SCH in both inner instances is W - 130 um long, where W is SCH's width.
A window must hold 631 pins at every second M5 track (0.096 um), which takes about 61 um, so W = 200 um gives windows of 70 um with some room.

The write ports of the outer BNKs cannot leave through the north edge.
Their routes would run through the 12 um channel at SCH's corner, which has about 437 M4 and M6 tracks for 631 nets.
They leave instead through SCH's west and east edges, which face the top's logic regions.
A short edge of 30 um has about 1,090 M4 and M6 tracks for its 631 pins, so pins on these edges are placed with a minimum distance of one track.

.. list-table:: SCH pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - place
   * - north
     - ``b1_*``
     - 631
     - x = 0 to 70 um, under the write window of ``u_bnk1``
   * - north
     - ``b2_*``
     - 631
     - x = 130 to 200 um, under the write window of ``u_bnk2``
   * - west
     - ``b0_*``
     - 631
     - M4 and M6, from 12 um above the south corner
   * - east
     - ``b3_*``
     - 631
     - M4 and M6, from 12 um above the south corner
   * - south
     - ``ing_*``
     - 1,104
     - x = 12 to 140 um, over the ingress registers
   * - south
     - ``dsc_*``, ``evt_*``, ``rb_*``
     - 373
     - x = 140 to 200 um
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 12
     - near x = 100 um, above the die's ``clk`` pin

The side groups and the ingress group keep 12 um clear of the south-west and south-east corners, because where the b0 and ingress groups met at the corner, detailed routing stalled.

The descriptor, event and register-bus nets reach the east logic region through the east end of the south strip.
They take 373 of its 437 M4 and M6 tracks there, which the top's global route must show it can carry.

Top
^^^

The top has no horizontal signal layer over the partitions, so every horizontal top route runs in a strip, in the channel or in a logic region.
The die keeps every strip and the channel between partitions at 12 um.
The two areas beside SCH are not channels but the top's logic regions, sized for the routes and repeaters of the outer write ports and for the top's own logic.

.. list-table:: Die areas, at the planning outlines
   :header-rows: 1

   * - area
     - x (um)
     - y (um)
     - contents
   * - south strip
     - 172 to 372
     - 0 to 12
     - ingress registers
   * - SCH
     - 172 to 372
     - 12 to 42
     - ``u_sch``
   * - channel
     - 172 to 372
     - 42 to 54
     - write ports of ``u_bnk1`` and ``u_bnk2``, clock
   * - west logic region
     - 0 to 172
     - 0 to 54
     - routes and repeaters of ``b0_*``, clock trunk
   * - east logic region
     - 372 to 544
     - 0 to 54
     - routes and repeaters of ``b3_*``, descriptor lanes, counters, register port
   * - BNK row
     - 12 to 532
     - 54 to 300
     - ``u_bnk0`` to ``u_bnk3`` at x = 12, 142, 272 and 402 um
   * - west and east strips
     - 0 to 12, 532 to 544
     - 54 to 300
     - header input and header output registers
   * - north strip
     - 0 to 544
     - 300 to 312
     - egress registers, lane i above ``u_bnk<i>``

A route of an outer write port runs from SCH's short edge across its logic region and turns north into the write window, up to about 170 um in all.
An inner write port crosses the 12 um channel.

The BNK row's origin lies on an 8.64 um grid in y, the least common multiple of the row height (0.27 um) and the M4 and M6 pitches (0.048 and 0.064 um), so that the header pins on the row's outer edges meet the top's M6 tracks.
With the present outlines the channel is therefore 11.856 um wide.
At 9.696 um the row lay 16 nm off the M6 tracks, and detailed routing of the top kept about 1,800 violations at those pins.

.. list-table:: Die pins
   :header-rows: 1

   * - edge
     - ports
   * - south
     - ``ing_*`` under the ingress registers, ``clk`` at the centre, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - north
     - ``egr_*``, the pins of lane i above ``u_bnk<i>``
   * - west
     - ``hdr_in_*`` at the heights of the BNK header pins
   * - east
     - ``hdr_out_*`` at the same heights, and ``dsc_*``, ``reg_*``, ``reg_clk`` and ``reg_rst_n`` beside the east logic region

Power and routing
-----------------

Partitions route signals on M1 to M6, and the top routes signals up to M7.
M8 and M9 carry only power.

.. list-table:: Layers
   :header-rows: 1

   * - layer
     - direction
     - partitions
     - top
   * - M1, M2
     -
     - signals, VDD and VSS rails along every cell row
     - the same, in the strips and regions
   * - M3
     - vertical
     - signals
     - signals
   * - M4
     - horizontal
     - signals, SRAM pins and SRAM supply stripes
     - signals
   * - M5
     - vertical
     - signals, power straps, also over the SRAMs
     - signals, power straps
   * - M6
     - horizontal
     - signals, power straps that are the supply pins
     - signals, power straps
   * - M7
     - vertical
     -
     - signals, and power straps over the partitions only
   * - M8
     - horizontal
     -
     - power straps
   * - M9
     - vertical
     -
     - power straps and bump sites

Inside a partition the M5 and M6 straps are laid in VDD and VSS pairs, M5 every 3.888 um and M6 every 5.4 um, so that every SRAM, the narrowest being 8.36 um wide, is crossed by two M5 pairs.
The M5 pitch is a compromise between the drop along the 18 nm M2 rails, which at 7.776 um reached 18 mV against the partition's 3.5 mV, and the vertical tracks of the pin channels, which overflowed at 2.592 um.
The M5 straps drop onto the SRAMs' M4 supply stripes and onto the rails, and the M6 straps join the M5 straps.
The free-list register files, which draw about 8.8 mW each on their typical-only model, get M5 pairs every 1.296 um instead, five pairs across their width, because with two pairs their supply dropped 8.3 mV through the vias under them.
The M6 straps end at the outline and are the partition's supply pins, one pin shape per strap.
The top's M7 straps over a partition cross its M6 pins and the top's M8 straps, with vias at both crossings.
Outside the partitions M7 is left to signals, and the top's own rows take their supply from its M5 and M6 straps, joined to M8 by via stacks through M7.

The supplies are fed at bump sites on M9, every 40 um for each rail, with the VDD and VSS sites interleaved.
The die has about 110 sites for each rail.

Static drop
^^^^^^^^^^^

The static drop is at most 3% on each rail, at the power of the workload and with 8 mW for each ``fakeram_256x128`` instance and 3 mW for each other macro instance.
A BNK's macros draw 8 x 8 + 8 x 3 = 88 mW, about 2.75 W/mm2 over its outline and 352 mW for the four BNKs.
Over a BNK each bump site of a rail therefore feeds about 4.4 mW of SRAM power alone, or 6.3 mA at 0.7 V.

A cell inside a partition sees two drops in series: the top's drop from the bump sites to the partition's M6 pins, and the partition's own drop from those pins to the cell.
Each level is checked for its own part only.
A partition is fed at its M6 pins as ideal sources, and the top draws each partition's power at its pins.
The two limits therefore add, and 0.5% in each partition plus 2.5% in the top keeps the worst cell within 3% (21 mV of the 0.7 V typical supply).
The top's own cells see the top's drop alone.

The top takes most of the limit because its current spreads over up to 20 um from each bump site on M9 and M8 and passes the via stacks into the partitions.
Inside a partition the current of a cell runs at most 4 um along a rail to an M5 strap and at most 4 um along that strap to an M6 pin, so 0.5% (3.5 mV) is enough there.

Timing budgets
--------------

Every partition port except the header bus and SCH's ``crd_return`` inputs is registered at the partition edge, so a path between two levels runs from one edge register to another.
Such a path has 943 - 28 = 915 ps at the SS corner, with the derates applied.
A budget is the delay allowed outside the partition, as an input or output delay on its port, and the partition keeps 915 ps less that budget for its own part.
The ``crd_return`` inputs feed SCH's bank tables directly (Staging credits), so their paths end in the bank table registers and must fit SCH's inside part of the budget of their port group.
Minimum delays outside are 0 ps in the initial set, so each partition meets hold at its ports on its own.

Partition budgets
^^^^^^^^^^^^^^^^^

The write ports are the longest partition paths.
An outer write port runs up to about 170 um through a logic region, and the top keeps 185 ps for that route, its repeaters and the skew between the SCH and BNK port registers.
SCH and BNK share the other 730 ps equally, 365 ps each, so the budget outside each end is 185 + 365 = 550 ps.

The header bus has no top route between BNKs, because neighbours abut pin to pin.
With 500 ps outside each BNK edge, each half inside a BNK takes 415 ps, and two halves take 830 ps of the 915 ps, which leaves 85 ps for the clock skew between neighbours.
A budget of 450 ps would let two halves take 930 ps, more than the 915 ps available.

The north ports of a BNK face registers in the north strip, at most 12 um away, so 300 ps outside covers the hop, the clock-to-output or setup of that register, and the skew.
The ingress registers sit in the south strip directly under SCH, so 250 ps outside SCH is enough for them.
Descriptors, events and the register bus run through the south strip to the east logic region, and get 450 ps.

.. list-table:: Initial partition budgets (ps)
   :header-rows: 1

   * - level
     - ports
     - outside
     - inside
     - context that sets it
   * - BNK
     - ``wr0_*``, ``wr1_*``, ``fp_req`` in, ``fp_valid``, ``fp_addr``, ``fp_level``, ``crd_return`` out
     - 550
     - 365
     - ``u_bnk0``, ``u_bnk3``
   * - BNK
     - ``rst_n``
     - 550
     - 365
     - ``u_bnk0``, ``u_bnk3``
   * - BNK
     - ``rd_*``, ``free_valid``, ``free_addr`` in, ``rd_data_*``, ``free_drop`` out
     - 300
     - 615
     - all four alike
   * - BNK
     - ``hdr_in_*``
     - 500
     - 415
     - abutted neighbour (``u_bnk1`` to ``u_bnk3``)
   * - BNK
     - ``hdr_out_*``
     - 500
     - 415
     - abutted neighbour (``u_bnk0`` to ``u_bnk2``)
   * - SCH
     - ``b0_*`` to ``b3_*``
     - 550
     - 365
     - ``b0_*``, ``b3_*``
   * - SCH
     - ``rst_n``
     - 550
     - 365
     - one context
   * - SCH
     - ``ing_*``
     - 250
     - 665
     - one context
   * - SCH
     - ``dsc_*``, ``evt_*``, ``rb_*``
     - 450
     - 465
     - one context

BNK has one constraint set for its four instances, so the budget of each port group is the worst of its four contexts.
The outer instances set it for the groups towards SCH, and an abutted neighbour sets it for the header bus, because the top's header registers at the die edges are closer.
``scan_en`` and ``test_mode`` are constant in mode ``func``.
In mode ``shift`` ``test_mode`` is held at 1 and ``scan_en`` is timed at the 10 ns shift period with the budget of the test ports.

Top ports
^^^^^^^^^

The top's port budgets are the specification's limits, and the top keeps the rest of the period.

.. list-table:: Top port budgets (ps)
   :header-rows: 1

   * - ports
     - outside
     - inside
     - register at the top side
   * - ``ing_*``
     - 380
     - 535
     - ingress registers, south strip
   * - ``egr_*``
     - 425
     - 490
     - egress registers, north strip
   * - ``dsc_valid``, ``dsc_data``
     - 470
     - 445
     - lane output registers, east logic region
   * - ``dsc_ready``
     - 470
     - 445
     - none, the pin drives the lane's FIFO pop and output register enable
   * - ``hdr_in_*``, ``hdr_out_*``
     - 380
     - 535
     - header registers, west and east strips
   * - ``reg_*``
     - 2,000
     - 1,972 of the 4 ns ``reg_clk`` period
     - register port front end

SRAM paths and read latency
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAMs have only a typical view (0.7 V, 25 C), with 218 ps from clock to output and 50 ps of setup and of hold, and every figure derived from them here is an estimate.
With the 10% derate these become 240 ps and 55 ps.
Because the SRAM clock pins run about 60 ps ahead of the BNK's flops, read data is out about 180 ps after the flops' clock edge, which leaves about 735 ps for forwarding and the route to the BNK output register.
Address and write data must arrive 55 + 60 = 115 ps before the flops' edge, which leaves about 800 ps from the BNK input register or the staging FIFO.
The SRAM hold of 55 ps plus 8 ps of uncertainty ends only 3 ps after the flops' edge, which the flops' own clock-to-output covers.

A read passes five registers between the top pins: the top input register, the BNK input register, the SRAM, the BNK output register and the top output register.
Each stage fits one cycle by the budgets above, so the read takes five cycles, two fewer than the limit of seven.

Revision from flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^

The budgets are revised once, from the first flat timing of all levels with extracted parasitics, in every mode and corner.
For every BNK port group the outside delay is measured at each of the four instances, as the latest arrival at an input pin or the time needed from an output pin to the capturing register, both from the BNK's clock at its port registers.
The group's revised budget is the largest of the four, rounded up to 10 ps, and the budget record gives it with the instance that sets it.
The revised outside and the BNK's measured inside must still fit 915 ps together.
SCH's budgets are revised in the same pass from the same run.
After this revision the budgets stay fixed, and a later miss is closed in the top or in the partition, not by moving a budget.
