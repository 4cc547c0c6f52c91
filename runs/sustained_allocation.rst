Sustained run in three forms and the allocation round
======================================================

The project's own workload (ports idle at fixed, staggered phases, packets of 1 to 8 cells, every fourth packet of each port mirrored) met every sustained-run goal, but the requirement fixes none of these choices.
``make sustained-forms`` runs ``test=sustained`` of the top bench in three forms of 12,000 edges each, with every session enabled for a full copy, ``dsc_ready`` high and egress reading and freeing every chain it has taken (specification, Sustained run).
Form (a) idles one port at every edge and mirrors every packet of port 3, form (b) places each port's idle edge at random in every group of four and mirrors every fourth packet of each port, and form (c) idles every port at the same edge.
(b) and (c) run with egress reading the oldest chain first, in random order and banks in turn.

Causes
------

Three causes were traced round by round on the allocation of e80f4cc.

* A continuing mover took an open slot whose chain was not calm, together with the pointer preallocated there for that port's next packet, which was then dropped at its first cell.
  Calm idle copies that held pointers were passed over, because the mover took an open slot whenever one existed.
* Only one chain moved in a round.
  Where two continuing originals were each left without a bank by an idle copy in the other slot of their BNK, one of them ended early although a usable pointer stood beside it.
* When all eight chains write for several rounds, both slots of a BNK keep about ten of its 12 credits away, and a continuing copy finds no bank that leaves a second serving bank for the original.

Fix
---

The round now ranks open slots and idle copies together for the mover (quiet, then calm, then an open slot before an idle copy), so a continuing mover takes a calm copy's pointer before a pointer that a waiting first cell needs.
Beside the mover, every chain that its own slot cannot serve exchanges with a calm idle copy at a fixed place (the other slot of its BNK, or for a continuing chain the same slot number in BNK k XOR 1), in every BNK at once, and the mover is chosen first among the chains without such an exchange.
An idle copy in the BNK of its own port's original changes slots with an idle copy in another BNK, so a copy does not start beside its original (specification, Dual-write scheduler).
SCH's bench ``test=open`` now checks that an original out of pointers takes the calm copy of the higher free level before the open slot of a port whose first cell waits, and that this port drops nothing; on the allocation of e80f4cc it fails on both counts.

Results
-------

Totals over the runs of each form, ``make sustained-forms`` at e80f4cc (bench of ff3eb3f) and at 32dcb04.

.. list-table::
   :header-rows: 1

   * - form
     - runs
     - runs that miss, before
     - after
     - original packets dropped, before
     - after
     - conflict truncations, before
     - after
     - copy cells missing, before
     - after
   * - (a)
     - 64
     - 4
     - 0
     - 4
     - 0
     - 0
     - 0
     - 32
     - 0
   * - (b)
     - 192
     - 38
     - 28
     - 0
     - 0
     - 43
     - 25
     - 668
     - 430
   * - (c)
     - 48
     - 30
     - 6
     - 109
     - 1
     - 4
     - 0
     - 678
     - 140

Two originals were truncated before (one in (b), one in (c)) and none after.
Every run prints ``BENCH PASS``: no data error was found in any form.
``make workload-seeds`` passes on seeds 1 to 9, and the sign-off bench passes at every level (``signoff run --only lock,design,bench``).
The Murphi models were run (``make model``: 1,311,126 and 898,097 states, no error) but describe an earlier round, so they check none of the new steps (Models).

A losing round of (b), seen in a monitor outside the project, has every chain inside a packet and bank-table credit levels such as 0, 0, 0, 2 across the copy's BNK: with no open slot and no idle copy left, the copy rule ends the copy.
A move that shifts a chain writing its last cell to a calm copy two free levels higher reached more of (b), but broke the move check of ``test=stranded``, and was not kept.

Timing
------

A synthesis of SCH timed without wires by OpenSTA at SS puts the worst path into ``u_alloc`` at 860.1 ps (26 cells, ``u_alloc.has_ptr[1]`` into ``u_alloc.has_ptr[5]``) against 788.3 ps before (22 cells), 71.8 ps more on the path that missed by 96.6 ps at sign-off in sch-flow-17.

SCH's first placement on the new round (sch-flow-18, in ``make signoff`` at 6f4b81f) reads -138.6 ps with an ideal clock, worst from ``g_port[0].u_port.middle`` through the round into ``g_port[2].u_port.evt_copy_full`` over 35 cells, against -4.9 ps placed in sch-flow-17.

A restructuring of the pairing of idle copies (one-hot terms in place of a loop of 64 priority assignments) was proven equivalent to the round by Yosys's ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` (4,016 points, induction depth 1), and a copy with a planted change failed the same proof.
It moved the worst path into ``u_alloc`` from 860.1 to 841.9 ps in the same synthesis, with the same number of cells.
Four equivalent variants of the round timed from -50.1 to +57.6 ps of slack in that synthesis, so the gain lies within the spread that the RTL's structure alone gives, and it was not taken into the layout.

Forms with every fourth packet over all ports
---------------------------------------------

Forms (d) and (e) of ``make sustained-forms`` mirror every fourth packet over all ports, counted as the packets start or as they are generated into the port queues.
With staggered idle edges and oldest-first reads (d), and with shared idle edges and random reads (e), a conflict truncation and a copy that is not started were expected there.
Neither form misses: 3,744 runs at bc84a24 (seeds 1 to 1,064 of both forms in both counts, and seeds 1 to 200 of (e) reading oldest first and banks in turn) meet every goal, and no run has more than three copies in progress at once.
With every fourth packet over all ports mirrored, four copies rarely overlap, so the state of four running copies with one BNK at a low free level is not reached by these inputs, and the forms do not show the causes below.
Form (b) reaches four copies at once (7,734 edges over its 192 runs), and its losses are the ones described above.

Displaced chains, tried and not kept
------------------------------------

In form (c) a calm mover that does not continue its packet can take the open slot of another calm chain, and the displaced chain lands in the mover's BNK.
Where that BNK has no bank for the displaced chain's kind, the chain finds no pointer at its port's next first cell and its copy is skipped.
A rule that lets a mover displace only a chain that needs its pointer later than the mover, and lets a calm mover that does not continue displace a chain only into a BNK whose registered bank tables serve that chain's kind, was tried (``runs/trials/displaced_chains.patch`` on 6bf2016, with the allocation round's text in the specification).
Applied to every mover that does not continue, the BNK test left the waiting copies of form (a) without a target, and (a) missed on 46 of 64 runs, so movers that are not calm are exempt in the patch.

``make sustained-forms SUSTAINED_JOBS=4`` with the patch left (a), (b), (d) and (e) as they were and changed (c) as follows:

.. list-table:: form (c), 48 runs
   :header-rows: 1

   * - figure
     - round of 6bf2016
     - with the patch
   * - runs that miss
     - 6
     - 3
   * - original packets dropped
     - 1
     - 1
   * - originals truncated
     - 0
     - 1
   * - conflict truncations
     - 0
     - 2
   * - copy cells missing
     - 140
     - 50
   * - copies not started
     - 6
     - 1

``test=stranded`` of the top bench fails its idle-target check with the patch: the continuing original of port 0 leaves BNK 0 at edge 5920 for 4b6 in BNK 1 instead of c81, the pointer of port 2's idle copy in BNK 3.
The later-need rule alone fails the check, without the BNK test.
SCH's worst path without wires went from 860.1 ps to 862.6 ps (``u_descriptor.orig_ready[1]`` into ``u_alloc.slot_owner[23]``, slack 36.2 ps).
The patch leaves (c) with a truncated original and two conflict truncations that it did not have, and breaks a directed check, so it was not taken into the RTL.

A balance of copies between BNKs was tried as well.
An idle copy whose port starts it in the next round changed slots, both keeping their pointers, with a calm idle copy in a BNK of a higher free level.
With a margin of two free levels (c) still missed on 2 of 48 runs.
With one level (c) met every goal while (b) missed on 31 of 192 runs with 33 conflict truncations and 512 copy cells missing, and the choice put the edge register's session lookup into the slot owners at 919.8 ps without wires (slack -22.8 ps, ``cell_session[0]`` into ``u_alloc.slot_owner[44]``).
Taking calm from the previous round's quiet kept it to 896.9 ps (slack -1.3 ps), but (b) then missed on 38 of 192 runs with 39 conflict truncations and 619 copy cells missing, and (c) dropped an original packet.

In the losing rounds of (b) all eight chains are inside packets, so no slot is open and no copy is idle, and a move can only take a pointer that another chain needs.
Both slots of the copy's BNK write in every round and keep 10 of its 12 credits away at ``WR_STAGE_DEPTH`` 3, and the copy then needs a serving bank beside the one that the continuing original takes (specification, Staging credits).
A change of slots before the copy starts moves it toward free cells but not toward credits, which is why the balance gains in (c), where the ports idle together, and loses in (b).

Form (f) and test=displaced
---------------------------

Two inputs were added that fail on the round of 6bf2016, one for each cause that forms (d) and (e) did not show.

Form (f) keeps form (a)'s staggered idle edges and mirrors every fourth packet of each port, as form (b) does.
Neither count of every fourth packet over all ports gets past three copies at once (form (d), seeds 1 to 150 in both counts), while (f) has all four ports in a copy at 9,749 edges over seeds 1 to 256.
On seed 61 at edge 1797 every chain is inside a packet, the slots are still as reset left them, and the free levels are 6, 6, 7 and 7.
Port 3's copy writes its 14th cell in BNK 1, whose bank credits are 0, 0, 0 and 2 with the original of port 1 holding bank 1.
Bank 3 alone can serve, so the copy rule gives the copy no bank, no slot is open and no copy is idle, and the copy ends truncated with 18 cells missing.
Seeds 82 and 147 end a copy in the same way.
So the credit loop is not covered when four copies run with every port busy, also with the idle edges of the project's own workload (Staging credits).

Form (c) now runs seeds 1 to 64 in each read order.
13 of its 16 copies that are not started follow one displacement, traced on each.
On seed 2 read in random order, at edge 8214 BNK 2 holds the copies of ports 2 and 1 without pointers at free level 1 with one serving bank.
Port 3's copy writes the last cell of a two-cell packet in BNK 1 and is served in its own slot, which is open and calm.
The copy of port 1 is the mover and takes that slot with its fresh pointer, and port 3's copy lands in BNK 2 without a pointer.
Edge 8215 is idle on every port and the copy of port 2 moves first, so at edge 8216 port 3's mirrored first cell finds no pointer and 31 copy cells are missing.
The other three are a copy left without a pointer in its own BNK after its last cell (seed 28 in random order, seed 64 banks in turn) and a dropped original (seed 16 banks in turn).

SCH's bench builds the same displacement as ``test=displaced`` (``make sch-directed``).
BNK 2 is left with one serving bank and the copies of ports 2 and 0 without pointers, and port 3 sends two mirrored packets of 7 cells one idle edge apart.
The test fails on the round of fc0daf4:

::

   ERROR edge 114: displaced: port 3 started 1 of 2 copies (1 skipped) and wrote 7 of 14 copy cells

At fc0daf4 it stayed out of the sign-off bench list, whose five SCH tests passed in the same build, and with the displacement rules below it passes and joins them.

``make sustained-forms`` at fc0daf4, 960 runs (the round of 6bf2016):

.. list-table::
   :header-rows: 1

   * - form
     - runs
     - runs that miss
     - original cells not written
     - packets dropped
     - originals truncated
     - conflict truncations
     - copy cells missing
     - copies not started
   * - (a)
     - 64
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - (b)
     - 192
     - 28
     - 0
     - 0
     - 0
     - 25
     - 430
     - 4
   * - (c)
     - 192
     - 17
     - 64
     - 2
     - 2
     - 3
     - 387
     - 16
   * - (d)
     - 128
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - (e)
     - 128
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - (f)
     - 256
     - 3
     - 0
     - 0
     - 0
     - 3
     - 33
     - 0

Form (c) read oldest first meets every goal on its 64 seeds, in random order 8 runs miss and banks in turn 9.
The larger (c) figures against the 48 runs before come from its 48 new seeds.

Displacement rules
------------------

Three rules were added to the mover's choice of target (specification, Dual-write scheduler).

* A calm mover that does not continue its packet displaces a chain only when the registered bank tables give the mover's BNK a best bank for the displaced chain's kind, because the displaced chain lands there without a pointer.
  In all of (c)'s skipped copies traced before, such a mover (often the copy of port 0, whose port mirrors nothing in (c) and so is always calm) took the open slot of port 3's calm copy, which then found no copy bank in the mover's BNK.
  Continuing movers and movers that are not calm are exempt, as in the trial before (runs/trials/displaced_chains.patch), where holding them to it made (a) miss on 46 of 64 runs.
* A quiet mover that does not continue displaces only a quiet chain, so no such mover takes a slot from a chain whose port starts a packet sooner.
  This changes no figure of the six forms.
* An original mover keeps out of a BNK that holds another original before it weighs an open slot against an idle copy.
  The one drop left in (c) after the first rule (seed 16, banks in turn) came from a continuing original that took an open slot in BNK 2 at free level 1 beside another original, over the idle copy in its own BNK, so that both originals found no bank in one round and only one could move.
  Copies keep the former order, since the same order for copies left (b) at 29 missing runs against 28.

Two assertions of the round hold the first two rules, and the first fails on the former round in (c), seed 12.

``make sustained-forms`` at 6e20007, 960 runs, against fc0daf4:

.. list-table::
   :header-rows: 1

   * - form
     - runs that miss, before
     - after
     - original cells not written, before
     - after
     - packets dropped, before
     - after
     - conflict truncations, before
     - after
     - copy cells missing, before
     - after
     - copies not started, before
     - after
   * - (b)
     - 28
     - 28
     - 0
     - 0
     - 0
     - 0
     - 25
     - 25
     - 430
     - 430
     - 4
     - 4
   * - (c)
     - 17
     - 2
     - 64
     - 5
     - 2
     - 1
     - 3
     - 0
     - 387
     - 25
     - 16
     - 1
   * - (f)
     - 3
     - 3
     - 0
     - 0
     - 0
     - 0
     - 3
     - 3
     - 33
     - 33
     - 0
     - 0

Forms (a), (d) and (e) meet every goal before and after, and (c) truncates no original after (2 before).
The two runs of (c) that still miss missed before: seed 28 in random order, where port 3's copy writes its last cell in its own BNK, which has no bank for a copy, and seed 48 in random order, an original packet dropped.
``test=displaced`` of SCH's bench passes, and so do SCH's five sign-off tests and both sign-off bench lists (``--only bench``, 15 of 15 at SCH and 16 of 16 at the top).
test=stranded's idle-target check still reads the pointer of port 2's idle copy at edge 5920.

SCH synthesized with the flow and timed without wires at SS by OpenSTA reads 845.2 ps (``g_port[3].u_port.orig_start`` into ``u_alloc.slot_owner[30]``, slack 54.1 ps) against 860.1 ps, with 46,560 cells against 45,681.
Two equivalent forms of the first rule timed 828.6 and 859.2 ps, inside the spread of about 50 ps that equivalent forms show, so the figure says the round is not slower and no more.

Balance of credits, tried and not kept
--------------------------------------

In the losing rounds of (b) and (f) every BNK holds one original and one copy while all eight chains write, and the copy's BNK has two credits (1, 0, 0, 1 or 0, 0, 0, 2 across its banks) where the others have 5 to 7.
A continuing copy without a bank, while four copies run, was let take the slot and pick of a continuing original in BNK k XOR 1 whose pick also serves a copy, with the original going on in the copy's slot on its registered candidate.
(b) then missed on 18 of 192 runs with 20 conflict truncations and 377 copy cells missing, but 4 originals were truncated and 79 original cells not written.
Limited to originals whose port idles or ends its packet in the next round, (b) missed on 26 of 192 with one original truncated, 28 conflict truncations and 514 copy cells missing.
Any exchange that lets the copy go on puts a second original into the starving BNK, where the copy rule no longer keeps a bank, so the shortage moves onto an original.
Neither variant was kept, and neither was synthesized.

Form (c) on 512 seeds and two losses of the round
-------------------------------------------------

On its first 64 seeds form (c) dropped one original packet in 192 runs, but read in random order on seeds 97 to 144 it loses an original on 3 of 48 runs: one truncated (seed 113) and two packets dropped whole (seeds 137 and 140).
Form (c) now runs seeds 1 to 512 in each read order.
``make sustained-forms SUSTAINED_JOBS=3`` at 639509b (the round of a0d80f8) has 2,304 runs, which took 11 min 35 s once the bench was built (14 min 52 s with the build).

.. list-table:: form (c) at 639509b, 512 runs in each read order
   :header-rows: 1

   * - read order
     - runs that miss
     - runs that lose an original
     - packets dropped
     - originals truncated
     - conflict truncations
     - copy cells missing
     - copies not started
   * - random
     - 16
     - 11
     - 9
     - 3
     - 6
     - 130
     - 4
   * - oldest first
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - banks in turn
     - 14
     - 9
     - 5
     - 4
     - 9
     - 163
     - 3

The other forms keep their figures, so 61 of 2,304 runs miss.
Each run now prints the port, length and first-cell edge of every original it loses.
Every lost original of (c) was traced round by round in the allocation round of a0d80f8.

* An original writes the last cell of its packet and is served in its own slot, and a continuing original that has no bank in its BNK takes that open slot, so the displaced original lands there without a pointer.
  In the next round it is the mover, but the continuing original now sits beside its own idle copy, which changes slots with the other idle copy that holds a pointer, and a copy that changes slots is no target.
  The port's next first cell, two rounds after its last cell, is dropped with the whole packet.
  This is the loss of SCH's test=landing: random order seeds 137, 195, 256 (twice), 284 and 405, banks in turn 116, 214, 226 and 304.
* Two continuing originals in one BNK without a bank: one moves and the other ends early (random 228, banks 246, 497 and 499).
* An original writes its last cell beside another original in a BNK without a bank, gets no pointer while the other one moves, and its port's first cell in the next round is dropped (random 48, 140 and 330, banks 92).
* A continuing original is the mover, but no idle copy holds a pointer and no slot is open (random 113 and 249, banks 102).

Seeds 513 to 1,280 read in random order and banks in turn (1,536 runs of the same bench) lose 38 originals on 35 runs: 12 of the first kind, 16 of the second, 3 of the third and 5 of the fourth.
The other two are a fifth kind: with no calm target left, a continuing original takes the open slot of a chain whose port's first cell comes in the next round, and that packet is dropped (banks 524, random 1050).
The truncation that SCH's test=relabel builds, a continuing original whose only targets change slots in its own round, was found on none of the 3,072 runs.
The exclusion behind it is what leaves the displaced original of the first kind without a target.
Form (e), which is (c) with every fourth packet over all ports mirrored, lost no original on seeds 1 to 160 read in random order in either count (320 runs).

SCH's bench builds both losses through its ports.
``test=relabel`` holds back credits until BNK 3 at free level 1 gives port 1's original three preallocations inside a packet of 39 cells, beside a copy without a pointer, while port 0's copy ends its packet beside its original in BNK 0 and port 1's copy is idle in BNK 1.
``test=landing`` leaves BNK 0 at free level 1 with no bank for port 0's continuing original, which takes the open slot of port 1's last cell in BNK 2, beside port 0's idle copy; every port is idle in the next round, and port 1's mirrored packet of 14 cells follows.
Each checks that its state was reached, varies its timing by ``+seed``, and fails on seeds 1 to 64 at dda6c3c:

::

   ERROR edge 193: relabel: port 1's packet of 39 cells ended at cell 4, truncated, so 35 original cells were lost
   ERROR edge 120: landing: port 1's mirrored packet of 14 cells was dropped whole (1 drop counted) and its copy not started


Copies kept for the mover, landing and urgent chains
----------------------------------------------------

Besides the losses above, two more were traced on form (c) with a trace of every round bound into ``imc_sch_alloc`` (not kept).

* Seed 10 reading banks in turn: a continuing original took the open slot of port 3's copy, calm but not quiet, ahead of two quiet idle copies, and the copy landed in a BNK that serves no copy one round before its next mirrored packet, which started without it.
* Seed 28 reading at random: a quiet copy without a pointer was the mover and had no target, while port 3's copy, which needed its pointer in the next round, waited behind it in the rotating order.

The round was changed in two steps, fd86021 and 208f04a.

* No copy changes slots in a round in which a chain that needs a pointer lacks a candidate bank in a case the round can choose. The candidates stand in for the own-slot result, so the order of the round stays off this term. Such a round has no mover and no exchange, so the copies that change slots need no exclusion from their targets. ``copies_stay_for_mover`` asserts that a slot change comes only in a round that serves every chain in its own slot.
* The pair of copies is chosen from one round's idle copies into a register, and changes slots in the next round only when both still qualify (208f04a).
* After quiet and calm, the mover ranks first a target whose displaced chain lands in a BNK whose registered tables have a best bank for its kind. Ranked first of all, this key sent an original into the open slot of a port that was not calm and broke SCH's test=open, so it sits below calm.
* A chain that is not quiet may exchange with the calm idle copy beside it, and one that is not calm also at the fixed place in BNK k XOR 1. A mover that is calm but not quiet may take an idle copy, under the calm mover's landing rule.
* The mover is chosen among chains that continue or are not calm before calm ones.
* The owner update and the next pointer of each slot are ORs of their cases, which exclude one another, in place of priority chains. ``one_way_to_change`` and ``one_next_source`` assert that at most one case holds.

A wider quiet test, which counted a port as quiet while its edge register was empty inside a packet, took form (b) from 27 to 35 missing runs and gained nothing in (c), so it was not kept.
An exchange at the fixed place in BNK k XOR 1 that an original takes only when the other slot there holds no original, to keep two originals out of one BNK, took form (c) read at random and banks in turn from 15 to 40 missing runs of 1,024 on the round of 208f04a, and was not kept.
test=stranded of the top bench expected a continuing original to reach port 2's idle copy in BNK 3 through the mover; on the new round the copies of that test moved earlier and the case was no longer reached, so the test now fills BNK 0 first, spaces the cells of ports 1 and 3 and checks that its case is reached before it judges the target (37a5add).

.. list-table:: make sustained-forms, 2,304 runs (form (c) on 512 seeds in each read order)
   :header-rows: 1

   * - form
     - runs
     - missing a0d80f8
     - missing 208f04a
     - originals lost 208f04a
     - conflict truncations 208f04a
     - copy cells missing 208f04a
     - copies not started 208f04a
   * - (a)
     - 64
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - (b)
     - 192
     - 28
     - 27
     - 0
     - 25
     - 415
     - 3
   * - (c) at random
     - 512
     - 16
     - 3
     - 1 dropped, 1 truncated
     - 2
     - 63
     - 1
   * - (c) oldest first
     - 512
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - (c) banks in turn
     - 512
     - 14
     - 12
     - 1 dropped, 6 truncated
     - 12
     - 101
     - 1
   * - (d), (e)
     - 256
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - (f)
     - 256
     - 3
     - 3
     - 0
     - 3
     - 33
     - 0

At 208f04a 45 of 2,304 runs miss against 61, and form (c) loses 9 originals against 21.
At fd86021, on the 960 runs of the earlier seed ranges, 31 missed against 33 at 6e20007, and (c) kept one run that drops an original (seed 48 at random), which passes at 208f04a.
SCH's test=relabel and test=landing pass on seeds 1 to 16, and make sch-directed, make workload-seeds (seeds 1 to 9) and make reset-x pass (fd86021).

SCH synthesized with the flow and timed at SS without wires, by OpenSTA with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - round
     - worst path
     - arrival
   * - before the exchanges (the same synthesis and timing, see above)
     -
     - 788.3 ps
   * - 6e20007
     - ``g_port[3].u_port.orig_start`` into ``u_alloc.slot_owner[30]``
     - 845.2 ps
   * - fd86021
     - ``g_port[0].u_port.orig_start`` into ``u_alloc.has_ptr[3]``
     - 867.9 ps
   * - fd86021 with the next pointer as an OR
     - ``g_port[2].u_port.orig_start`` into ``u_alloc.slot_owner[60]``
     - 860.6 ps
   * - the same with no copy ever changing slots (trial)
     - ``u_descriptor.orig_ready[3]`` into ``u_alloc.after[7]``
     - 800.5 ps
   * - 208f04a
     - ``u_descriptor.orig_ready[0]`` into ``u_alloc.slot_owner[61]``
     - 798.0 ps

The trial without slot changes showed that step 4 lay on the worst path through the exchanges and the mover, which 208f04a removed.
With the wider quiet test and without the OR form of the owner update the round read 978.1 ps, into ``u_alloc.slot_owner[8]``, ending in three OA211 stages of the priority chain.

Open
----

* Forms (b) and (f) lose copies under bursts that the credit loop does not cover, with no balance of writes between BNKs.
* Form (c) loses 9 originals in 1,536 runs at 208f04a, most where two originals share a BNK at a low free level and only one can move in a round.
* The round is 9.7 ps slower without wires than before the exchanges (798.0 against 788.3 ps), within the spread of about 50 ps between equivalent forms; its layout is in runs/layout_21.rst.
* The new layout of SCH and the top, sign-off and flat timing on it.
