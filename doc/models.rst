Models of the cell buffer
=========================

The ownership and ordering rules of the cell buffer are checked in two Murphi models at the smallest size at which requests collide.
``pointer_life`` follows pointers as messages between SCH, BNK and egress.
``bank_pipeline`` steps one bank of a BNK cycle by cycle with all its tables.
``make model`` generates each verifier with rumur for two threads, compiles it with ``gcc -O2 -mcx16`` and runs it with a limit of five minutes.
A model fails when it finds an error, when it is stopped by the limit, or when it prints no state count.
Fields that a state does not use are undefined, so that states differing only in dead fields are counted once.

.. list-table:: Runs on two threads
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - ``bank_pipeline``
     - one bank, 3 cells, ``WR_STAGE_DEPTH`` 3
     - 1,311,126
     - 78 s
   * - ``pointer_life``
     - 2 BNKs of 2 banks of 2 cells, 2 ports, ``WR_STAGE_DEPTH`` 2
     - 898,097
     - 251 s

Pointer life
------------

Each of the two ports has an original and a copy chain, and each BNK has two slots.
A pointer goes from the free list through a pointer cache to a chain's preallocation, is written as a cell, is handed to egress with the descriptor, and is read and freed by egress.
One rule makes the whole allocation round of an SCH cycle, with the ingress cells of that cycle as its choice.
Credit returns, pointer grants and egress steps are separate rules that can come in any order between rounds.
A message that a state does not expect (a write to a cell that is not allocated or already holds data, a read of a cell that was not written, a free of a cell that holds no data, a credit or pointer beyond its counter) is an error.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - kind
   * - every pointer is in exactly one place: the free list, a cache, a chain or a written cell
     - invariant
   * - the free list holds every free index once
     - invariant
   * - every written cell belongs to exactly one packet, open or held by egress, and egress reaches only written cells
     - invariant
   * - every chain owns one slot, its pointer lies in that slot's BNK, and the two slots of a BNK hold pointers in different banks
     - invariant
   * - staging credits are conserved, and no bank has more writes in staging than credits
     - invariant and assertion
   * - a lane credit is held by one packet
     - invariant
   * - at most one write for each BNK port and each bank in a cycle
     - assertion
   * - from every state, every chain can come to hold a pointer again
     - liveness

Egress drains because its rule is enabled whenever a lane holds a packet, and the packet invariant shows that every cell it reaches has been written.
A double free right behind every egress free, and a stale free of a free index of the same bank, must both be dropped.

The model leaves out the following.

* Only port 0 sends cells, because two sending ports take the state space past what two threads explore in five minutes.
  The chains of port 1 keep their slots and pointers and take part in every round, and its copy can be displaced and then asks for a pointer in every cycle.
  Cells on both ports in one cycle, and an exchange with a copy inside a packet, are therefore not covered.
* The allocation round is the one first specified.
  A continuing writer keeps its own slot if a bank there serves it, or takes the best released slot that serves.
  Last cells and chains without a pointer are then placed, and a pointerless original may take over the slot and pointer of a copy between packets.
  A copy needs a bank with two credits.
  The current round (bank tables, candidates, the mover, open slots, exchanges at fixed places, idle copies that change slots and the copy rule that keeps a bank for the original) is not modelled.
* Any port may come first in a round, which covers the rotating port priority without a register for it.
* Packets have one or two cells, the pointer caches hold one pointer, and the free level has two values.
  ``WR_STAGE_DEPTH`` is 2, the smallest depth at which the first round serves a copy, where the package sets 3.
* A write lands in its bank in the cycle SCH sends it, and its credit stays away until a later credit return.
  Nothing else can reach a cell between its preallocation and its credit return, because egress learns of the cell only through the descriptor, whose path to the bank is longer than the write's.
* A cache request and its answer are one step, and the free list is kept as the allocated bits and the length of the FIFO.
  The lowest free index is handed out, since the free indices of a bank are interchangeable.
* Descriptor lanes hold one packet each, and the lane credit returns when egress frees the packet's last cell.
  A read and the free that follows it are one step.
* A refused or truncated packet leaves its port idle at once, because the cells that would be discarded touch no pointer.
* The model starts from the reset state and has no later reset.

Bank pipeline
-------------

The model holds one bank and its path to SCH: SCH's credit count, which a returned credit reaches straight from the BNK's credit register, the chain that holds a pointer in the bank, the pointer cache, both edge registers of the write, request and pointer links, the BNK's read and free input registers, the staging FIFO, the SRAM, the BNK's credit register, the free-list words, the allocated bits, the request queue and the reset counter.
In every cycle SCH can write the chain's cell and preallocate its next pointer, and egress can start a read of a delivered cell and free a delivered cell or send a double or stale free.
Data is one bit wide and changes at every write of a cell, which is enough to tell the last write from an older one.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - kind
   * - a read returns the last write of its cell, from the incoming write, the youngest staged write or the SRAM
     - assertion
   * - every delivered cell holds its last write in one of those places
     - invariant
   * - every index has exactly one owner: the free list, the pointer links, the cache, the chain, the write link, egress or the free pipeline, so no index is twice in the free list and none is handed out before it was freed
     - invariant
   * - the allocated bits match the free list
     - invariant
   * - staging never overflows, and credits are conserved through the BNK's credit register
     - assertion and invariant
   * - pointer requests are counted, and the cache never overflows
     - invariant and assertion
   * - a double or stale free is dropped
     - assertion
   * - staging can always drain, and every pointer request can be served
     - liveness

The model leaves out the following.

* The bank has 3 cells, the free list 6 slots in words of 2, and the cache one pointer.
* The other banks, the second write port and the other BNKs are left out.
  A bank sees at most one write in a cycle, which the slot rules give.
* Egress may read any delivered cell in any cycle and free it at any time, without a descriptor.
* A double or stale free is put into the check stage while its index is free.
  One that is sent earlier can meet the index being handed out again (see Decisions and findings).

Decisions and findings
----------------------

The specification does not state the following, and the models take them as given here.

* A chain placed after the continuing writers takes a released slot that serves it before one that does not, and continuing writers that failed are placed last.
  The lowest-numbered copy between packets is the one taken over.
  These belong to the first round and lapse with it.
* A double or stale free is dropped only when the allocated bit is still clear in the cycle of the check.
  An index that is handed out while the free is on its way, from the egress pins to the check stage, takes the free as a legal one, and the cell is then freed under its new owner.
  ``free_drop`` therefore reports such a free only when it reaches the check before the index leaves the free list again.

The models also showed the following.

* A copy that an original takes over must be outside a packet.
  Where any copy that does not write in the cycle may be taken over, a copy that waits for its port's next cell loses its pointer, and its last written cell links to a pointer that it no longer holds.
  With both ports sending cells, this fails the packet invariant within 55,974 states.
* With a ``WR_STAGE_DEPTH`` of 1 and the first copy rule (two credits in one bank), a copy that loses its pointer never gets one again.

.. list-table:: Planted faults
   :header-rows: 1

   * - model
     - fault
     - caught by
   * - ``pointer_life``
     - a preallocation leaves the pointer in the cache
     - exactly one owner
   * - ``pointer_life``
     - the descriptor names the last cell instead of the head
     - one packet
   * - ``pointer_life``
     - the other slot's bank is not reserved
     - slots and banks
   * - ``pointer_life``
     - a preallocation takes no credit
     - credits conserved
   * - ``pointer_life``
     - the lane credit is not returned
     - lane credit
   * - ``pointer_life``
     - a free skips the allocated bit
     - free list overflow
   * - ``pointer_life``
     - a chain without a pointer asks only when it writes
     - deadlock
   * - ``pointer_life``
     - ``WR_STAGE_DEPTH`` of 1
     - liveness
   * - ``bank_pipeline``
     - no forwarding
     - read of a cell that was never written
   * - ``bank_pipeline``
     - the oldest staged write is forwarded
     - delivered cell holds its last write
   * - ``bank_pipeline``
     - the credit returns when the write enters staging
     - credits conserved
   * - ``bank_pipeline``
     - a returned credit is counted twice
     - credits conserved
   * - ``bank_pipeline``
     - a free skips the allocated bit
     - exactly one owner
   * - ``bank_pipeline``
     - a pop leaves its index in the free list
     - exactly one owner
   * - ``bank_pipeline``
     - a word is read in the cycle it is written, which returns unknown data
     - read of an undefined index
   * - ``bank_pipeline``
     - a stale free is sent one stage earlier
     - double or stale free dropped
