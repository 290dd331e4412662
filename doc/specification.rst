.. ============================================================================
.. specification.rst  Architecture, budgets and floorplan of the buffer
.. ============================================================================

=========================
KAHAYAN-SBM Specification
=========================

--------
1 Design
--------

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch, and
the switch has only this one buffer for every frame in flight. Frames from two
port groups are cut into 32-byte cells, spread over single-port SRAM banks by a
hashed bank mapper, linked into 64 queues and read out on the dequeues of the
egress scheduler. The block is flat, with the top module ``kahayan_sbm``, in
IHP SG13G2 with the kit's standard cells and SRAMs. Its core runs at 115 MHz.
It was first planned at about 32,000 standard cells and ten SRAM macros, and
the unit estimates of section 2 added to about 47,000. The synthesised design
has about 85,000 logic cells and 21,000 flops (section 2), within the ceiling
of 96,000 cells that the size limit sets at 1.5 times the planned 64,000.

The ports, registers and stream rules are defined in the KAHAYAN-SBM
Interface. This document describes how the block meets them.

1.1 Data flow
~~~~~~~~~~~~~

A frame passes through the units below in order.

#. The ingress packer of the group collects beats into the context
   {port, express} and writes each complete cell, with its header, into the
   ingress FIFO.
#. The cell writer of that group pops the cell in the core domain. It admits
   the cell against the port limit, gets a bank and slot from the bank mapper,
   writes the 4 words of the cell and links the cell into a chain.
#. A complete frame, or a cut-through frame cell by cell, is linked onto the
   tail of its queue in the queue table, which raises sch_q_ready.
#. A dequeue from the scheduler starts a frame in the egress reader of the
   destination group. The reader follows the chain through the link RAM, reads
   each cell, frees it and pushes tagged 64-bit words into the egress FIFO.
#. The egress unpacker of the group turns the words into beats with tkeep,
   tlast and tuser.

The two groups are mirror images, and the core has one writer and one reader
for each group.

1.2 Parameters and sizes
~~~~~~~~~~~~~~~~~~~~~~~~

Eight banks are planned, and 6 to 8 are accepted after the trial synthesis.
Throughput holds with fewer banks and the capacity scales. The main sizes
follow from the cell of 32 bytes and the bank macro of 512 words of 64 bits.

================================  =====================  ======================
Quantity                          Derivation             Value (8 banks)
================================  =====================  ======================
words a cell                      32 B / 8 B             4
cells a bank                      512 / 4                128 (7-bit slot)
cells in the buffer               128 x NUM_BANKS        1,024 (768 with 6)
buffer size                       1,024 x 32 B           32 KB
cell address                      {bank, slot}           10 bits
link entries                      one a cell, 2 x 512    1,024
queues                            8 ports x 8 classes    64
ingress contexts                  4 ports x 2, a group   8
egress contexts                   4 ports x 2 classes    8
================================  =====================  ======================

-------
2 Units
-------

Each unit is one module in one file. The table below gives each unit's size
in the hierarchical synthesis of commit 7e8c729 (make synth-modules), with the
plan's estimate beside it. Cells are logic cells of all copies together, with
buffers and ties left out. Flops are included in the cells, and the area is
that of the standard cells of the unit, buffers included.

========================  ======  =======  =======  ======  =========
Unit                      Copies  Planned  Cells    Flops   Area um2
========================  ======  =======  =======  ======  =========
sbm_queue_table           1       10,000   24,045   4,072   398,467
sbm_egress_reader         2       4,600    13,461   1,393   183,575
sbm_ingress_packer        2       8,000    12,731   3,972   281,487
sbm_free_map              8       4,800    10,592   1,152   150,687
sbm_async_fifo (ingress)  2       7,600    9,138    4,464   266,116
sbm_cell_writer           2       2,400    5,564    1,677   123,393
sbm_async_fifo (egress)   2       4,000    5,530    2,490   152,410
sbm_bank_mapper           1       600      4,776    218     55,531
sbm_bank_port             8       2,400    2,928    1,136   71,966
sbm_config                1       800      1,283    114     15,892
sbm_gate_reserve          1       400      918      35      10,142
sbm_reclaim               1       300      680      149     12,589
sbm_link_ctrl             1       500      637      166     12,711
sbm_egress_unpacker       2       500      586      106     9,536
wrappers                  many    150      331      127     8,255
total                             47,050   93,200   21,271  1,752,757
========================  ======  =======  =======  ======  =========

The flat synthesis of the same commit, which the flow uses, merges logic across
the units and gives 84,895 logic cells, 21,230 flops and 92,282 buffers, with
2.41 mm2 of standard cells beside the 1.38 mm2 of the ten SRAM macros. The
design is built as planned, so the difference lies in how large each function
came out, not in added functions. The reasons are the following.

* The queue table keeps 64 entries of about 64 bits (head, tail, counts,
  owner, open frame, pending chain and ready frames). Every event of a cycle
  (two enqueues, a dequeue, a read and a reclaim) is decoded one-hot and
  applied to each entry in parallel, so each entry has its own update logic
  and the 64 copies of it make up most of the unit. The readiness rules of
  section 4.11 add a ready and hold term to each entry.
* Each egress reader serves 8 contexts, each with its frame, cell and room
  state, and chooses among them every cycle by port, class and room. The
  choice and the per-context counters of cells in flight (section 5.4) came
  to three times the estimate.
* Each ingress packer holds a partial cell of 32 bytes for each of its 8
  contexts, 2,048 flops, and steers every beat into any byte lane of any
  context, which takes a 4-byte shifter and a write decoder for each context.
* Each free map decodes two slot numbers to 128 bits, updates its 128-bit
  bitmap and masks the slot that is being taken. The plan counted only the
  bitmap and the first-slot register.
* The ingress FIFO stores 8 cells of 273 bits and the egress FIFO 16 words of
  74 bits in flops, with a clock gate on each entry. Their read multiplexers
  are close to the plan, and their flops are over it by the width of the
  records of section 3.3.
* The cell writer keeps 8 frame records with admission counts, and the bank
  mapper's hash and two bank choices in one cycle (section 4.3) take more
  logic than the plan's estimate of a seeded hash.

The remaining units are within 1.5 times their estimate.

-----------------------
3 Memories and formats
-----------------------

3.1 Memories
~~~~~~~~~~~~

The memories are listed below. The A_DLY and B_DLY pins of the SRAMs are tied
high and their BIST inputs are tied off.

===========  ===============================  =========  =======================
Memory       Macro or storage                 Copies     Content
===========  ===============================  =========  =======================
bank RAM     RM_IHPSG13_1P_512x64_c2_bm_bist  NUM_BANKS  128 cells of 4 words
link RAM     RM_IHPSG13_2P_512x16_c2_bm_bist  2          one entry a cell, RAM 0
                                                         for banks 0 to 3, RAM 1
                                                         for banks 4 to 7
queue table  flops                            1          64 entries
free maps    flops                            NUM_BANKS  128 bits, 1 = free
===========  ===============================  =========  =======================

A cell at bank b and slot s occupies words 4s to 4s+3 of bank b, and word w of
the cell holds bytes 8w to 8w+7. The cell address is {bank[2:0], slot[6:0]}.
The link entry of a cell is at address {bank[1:0], slot[6:0]} of link RAM
bank[2]. Port A of each link RAM writes and port B reads.

3.2 Link entry
~~~~~~~~~~~~~~

Each cell has one 16-bit link entry with the fields below.

=======  ======  ==============================================================
Bits     Field   Meaning
=======  ======  ==============================================================
[9:0]    next    address of the next cell of the chain
[10]     last    cell is the last of a complete frame
[15:11]  count   bytes in the cell, 0 meaning 32
=======  ======  ==============================================================

A cell that is not the last of its frame is always full, so it has last 0 and
count 0. Last 0 with a non-zero count therefore marks the aborted end of a
frame. A full cell that becomes an aborted end is written with count 31. The
reader then sends the cell up to its 31st byte and puts tlast and abort on the
beat that holds it. The content of an abort beat is undefined at the port, so
the missing byte is not seen.

3.3 Records between the groups and the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO records are defined in ``sbm_pkg``. An ingress cell record holds the
fields below.

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
data        256    the cell, byte 0 in [7:0]
context_id  3      {port[1:0], express}
dest_queue  6      queue 8 x dest + tc, valid on the first cell
first       1      first cell of the frame
last        1      last cell of the frame
count       5      bytes in the cell, 0 meaning 32
err         1      frame errored, valid on the last cell
==========  =====  ============================================================

An egress word record holds the fields below.

==========  =====  ============================================================
Field       Bits   Meaning
==========  =====  ============================================================
data        64     one word, byte 0 in [7:0]
bytes       4      valid bytes from byte 0, 1 to 8
port        2      destination port within the group
express     1      class of the egress context
cell_end    1      last word of a cell
frame_end   1      last word of the frame
aborted     1      frame ends aborted, read only with frame_end
==========  =====  ============================================================

-----------
4 Operation
-----------

4.1 Ingress
~~~~~~~~~~~

The packer keeps 8 contexts for its group. Each holds a partial cell of up to 8
beats, the queue taken from the first beat and whether a frame is open. The
eighth beat of a cell, or the last beat of a frame, writes the whole cell and
its header into the ingress FIFO one group cycle later, from the pin register. A beat with first
set on an open context closes the old frame with err and opens the new one. A
beat with first clear on a closed context is discarded.

4.2 Write
~~~~~~~~~

The writer pops a cell, checks the destination's cell count against
PORT_LIMIT, obtains a bank and slot from the mapper and writes the 4 words in
4 consecutive core cycles. It keeps one frame record for each of the 8 ingress
contexts of its group.

The writer asks the mapper for a bank already in the cycle in which the write
pointer shows a new cell in an empty ingress FIFO, one cycle before the cell
can be popped. The header of the FIFO entry has passed the synchronizer by
then and does not change. The choice is used only when the cell is valid in
the next cycle, so a request for a pointer that a group reset has changed
lapses without effect.

Cut-through is decided once, at the first cell of a frame. A frame that is
tagged express, goes to an express queue and finds the queue without an open
frame opens the queue and is linked into it cell by cell. Every other frame
builds a private chain. When that frame completes without error it is spliced
onto the queue tail with one link write. If the queue is open at that moment,
the frame is appended to the pending chain of the queue instead. The pending
chain is spliced with one link write when the open frame ends or is aborted, so
at most one frame in a queue is incomplete at any time. Frames of both groups
that complete in the same core cycle into one queue are linked group A first.

Configuration frames are recognized at their first cell from global port 7 and
EtherType 0x88B5. The writer hands the first cell to sbm_config, which applies
its writes before the next cell of either group is popped, and discards the
remaining cells of the frame.

4.3 Bank choice
~~~~~~~~~~~~~~~

In one core cycle the mapper picks group A's bank, and then group B's bank from
the banks left, from an 8-bit eligibility vector. A bank is eligible when its
registered first free slot is valid, it is not owned for the next 4 cycles and
no reader has announced it. The seeded hash of queue and cell sequence gives
the preferred bank. Banks in the gate reservation mask are skipped unless no
other bank is eligible. The mask marks the banks that hold the head cells of
queues whose gate is closed now and open next (sch_gate_open low and
sch_gate_next high), so that those cells can be read without waiting for a
writer. The mask is rebuilt over 8 cycles, one destination port a cycle, from
gate bits registered one cycle before.

Both choices are made in one cycle because each feeds the next, so the path is
kept to an 8-bit priority pick. The hash and the mask are registered in the
cycle before. The first free slot of a bank is recomputed from its 128-bit
bitmap during the 4 cycles in which the bank is busy, so no 128-bit search lies
in the one-cycle path.

A cell is dropped for lack of space only when no bank has a free slot. When
free slots exist but every bank holding them is owned or announced, the writer
waits.

The slot is read from the offer of the chosen bank in the commit cycle. An
offer changes while it is valid only to another free slot of the same bank,
and no other writer allocates from that bank in between. The cell counts of
the ports and sch_free_cells count committed cells, and the admission adds the
choices of the cycle to them. Whether a port is full with 0 to 3 more cells is
kept in registers, so that the choices of a cycle only select among them. The
counts themselves follow one cycle later. A freed cell is taken into a
register of the mapper and applied to its bitmap and the counts in a later
cycle, never in a cycle in which a writer allocates from the same bank.

When both writers ask for a cell in the same cycle and exactly one cell is
left after the open choices, writer A takes it and the cell of writer B is
dropped in that cycle. Writer B does not ask again for that cell, so a cell
freed in the following cycles serves a later request. A freed cell is counted
by the choices from the cycle after it is applied, and a choice is committed
only in the cycle after it is made. sch_free_cells shows a commit and a freed
cell two cycles after each is applied. A freed cell that writer B can take in
such a cycle therefore shows there at least two cycles before the commit of
writer A.

4.4 Bank ownership
~~~~~~~~~~~~~~~~~~

A bank serves one cell burst of 4 cycles at a time. Readers announce their next
bank 2 cycles ahead and take priority, and writers choose only banks that no
reader has announced. A read request comes from a register, and a writer
does not commit to a bank that a read request names in the same cycle. When both readers announce one bank, reader A wins on
even core cycles and reader B on odd ones, and the loser serves another of its
contexts. A writer waits for a reader only when no other bank with a free slot
is eligible.

4.5 Dequeue and read
~~~~~~~~~~~~~~~~~~~~

A dequeue names a queue. It is counted in sch_q_ready in the next cycle, and
it reaches the reader of the destination group from a register one cycle
after it was accepted. The reader puts it into the one-entry pending slot of
the egress context (port, class) and opens the context when its previous
frame has ended. The reader reads the link entry and then the 4 words of each
cell, frees each cell after its last word and pushes tagged words into the
egress FIFO. Cells of the active contexts of a reader interleave at cell
boundaries.

A reader picks its next action (a cell read, a release of a held tail cell, an
end word or a discard) one cycle ahead into a register, and a cell read is
granted by the mapper in the next cycle, when the context is updated. The pick
leaves out the context that acts in the current cycle and reserves the word
pipeline, the room in the egress FIFO and the free registers for it. A head
cell found at the tail of its queue is picked in the cycle of its lookup,
also when it ends its frame, in which case it waits for the free registers
like any other pick.
Link reads are requested from a register as well, and a lookup that misses
the tail loads its own request when the register is free. Lookups and link
reads are each given to the waiting contexts of a reader in rotating order,
from the context after the one served last, so a waiting context is passed
over by at most 7 others. Freed cells wait in two registers of the reader
until the mapper takes them.

The reader keeps 4 words of room in the egress FIFO for each cell it starts, so
a cell is never split by a full FIFO.

A cell read or an end word is started for a context only while the MAC row's
room bit of that context is high and fewer than EGRESS_CONTEXT_CELLS (4) of
its cells are in flight. The room bits of a group pass one sbm_sync of 8 bits
into the core. A cell is in flight from the cycle in which its read starts
until the egress FIFO read pointer, as the write side sees it through its
synchronizer, has passed the last word of the cell. The reader keeps a tag
for each FIFO entry with the context of the word and whether it ends a cell.
The count of a context is the number of its cells whose end word is still in
the pipeline, plus the tagged cell ends among the entries that fifo_free
shows in use. The comparison with the limit is registered, and it includes
the cell started in the same cycle. A context without room or at its limit is
left out of the pick and of the bank announcement, so it holds no bank and
delays no other context. Discards and releases push nothing and need no room,
so a group in reset is cleared whatever its room bits. Of the two contexts of
one port, the preemptable context is not picked for a cell or an end word
while the express context is out of its idle state, is not discarding and has
its room bit high. The express context is also held to have a frame in
progress while it looks up or reads its next link entry and while it waits at
an open tail, so no preemptable cell slips in between two express cells. The
preemptable context is then also left out of the bank announcement and of the
pick in the lookup cycle. An express context at its limit of cells in flight
still holds the preemptable context back, because a preemptable cell would
enter the shared egress FIFO ahead of the next express cell. Section 5.4
derives the room that the MAC row must keep for each context.

sch_deq_ready falls only while an accepted dequeue waits for a pending slot
that is still occupied. The wait is decided from the occupied slots alone, so
an ignored dequeue waits in the same way and is dropped when the slot frees. sch_q_ready is low while the slot of
the queue's context is occupied (section 4.11), so a scheduler that follows it
never causes such a wait. The reader still holds a dequeue in its slot while
the queue table shows its queue busy, but a dequeue that sch_q_ready allowed
no longer finds its queue busy in the other context of its port.

4.6 Link hazards
~~~~~~~~~~~~~~~~

The two-port link RAM does not resolve a read and a write of one address in the
same cycle. sbm_link_ctrl detects that case and returns the write data to the
reader. The read data of each link RAM is registered at the macro pins, and
the forward and requester selects follow that register.

No reader reads the link entry of the tail cell of a queue, because the writer
may not have written it yet. The queue table keeps the last flag and the count
of each tail cell. A reader at a tail takes them from there, and takes the next
pointer or the aborted end only from the enqueue and abort events of the
writers. A cell is freed after its last word is read, but a tail cell is kept
until its successor is linked or its frame has ended. Otherwise a slot could be
reused while the old link entry is still to be written.

When the reader takes the last cell of a queue, the queue becomes empty in that
cycle. An enqueue or splice onto an empty queue loads the head and writes no
link entry.

4.7 Drops and aborts
~~~~~~~~~~~~~~~~~~~~

A frame is dropped at a cell when its destination port holds PORT_LIMIT cells
or no bank has a free slot, and at its last cell on err. sbm_reclaim walks the
private chain of a dropped stored frame and frees its cells. A cut-through
frame instead gets the aborted end in the link entry of its tail cell and in
the queue table. The abort is passed to the readers like an enqueue, and the
frame leaves with abort set on its last beat.

4.8 Group reset
~~~~~~~~~~~~~~~

While a group is held in reset, the core sides of its two FIFOs are cleared
and the writer closes the frame records of the group. Stored partial frames go
to sbm_reclaim and open cut-through frames are aborted. The reader of the group
enters discard mode, in which it follows its chains and frees the cells without
pushing words, also for frames dequeued during the reset. A frame that waits in
a pending slot while the group is cleared is marked, and is discarded when it
starts, which can be after the clear has ended. Frames still in the
queues for the group's ports are kept. The writer pops no cell from the group
until reclaim has finished. The egress unpacker keeps one flag an egress
context for an open frame. These flags are cleared only by rst_pga_n or
rst_pgb_n, so a frame left open by a stopped clock is closed with an abort beat
when the group leaves reset.

4.9 Ownership and ordering rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell ownership, ordering and replay rules were checked by two Murphi
models before the queue RTL was finished. The 16 rules that the models had to
decide (queue head, held tail, abort at a held tail, reader before writer in
one cycle, link write timing and ports, cut-through decision, pending splice,
reclaim, bank claims, waiting for a bank, free on read and group reset) are
stated in KAHAYAN-SBM Protocol Models, section 4, and bind this design. The
RTL arbitrates in places where neither model ran (rotating link read
priority, a queue of chains in sbm_reclaim), so the models cover the rules and
not that arbitration. The pipeline model takes writer events one at a time,
group A first, with the wait of section 4.10.

4.10 Queue table pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The queue table takes one writer event a cycle in two stages. In the first
cycle it selects the event (group A first), reads the entry through the
one-hot queue kept with the event, decides, raises sch_q_ready for an event
that adds a frame and registers the new entry values and the link writes. In
the second cycle the entry is written from those registers and the link
writes go to the link controller, so they reach the RAM pins one cycle after
the entry has changed. The stage adds the cases below, and each is handled as
stated.

===============================  ==============================================
Case                             Handling
===============================  ==============================================
event on a queue whose update    The event waits one cycle, so a decision never
is being written                 reads a stale entry.
reader empties a queue in the    The decision took the queue as not empty, so
decision cycle of an append      the update loads the head with the appended
                                 cell when it finds the entry empty.
reader empties a queue in the    The reader's frame end is merged with the
cycle of the update              update, and the head is the appended cell.
dequeue counted in the decision  The frame count of the update is the base of
cycle                            the decrement in the update cycle.
reader notice                    The notice is registered twice, so it arrives
                                 in the cycle in which the changed entry becomes
                                 visible to the lookups, two cycles after the
                                 decision.
===============================  ==============================================

A first cell that finds its queue open is stored instead of cut through. The
writer learns it one cycle after the acceptance, and takes no cell in that
cycle.

4.11 Pending slots and queue status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue table clears sch_q_ready[q] for one cycle after each cycle in which
the pending slot of q's egress context is occupied or is claimed by a dequeue
counted in that cycle. A slot is occupied while the reader's slot_busy bit is
set and in the cycle in which a dequeue is delivered to it. The claim is
formed from the dequeue hits, which already carry the ready bit of the queue,
so an ignored dequeue claims nothing. sch_deq_ready is still registered from
the hold decision alone, and sch_q_ready does not enter that path.

The same registers also order the two contexts of a port. sch_q_ready[q]
is also cleared for one cycle after each cycle in which q is held by the other
context of its port, the one that the mask of the next cycle does not select.
The queue is held there when one of the following is true:

* the slot of the other context is occupied and its dequeue is of q,
* q is busy with a frame that the other context started,
* q was dequeued in that cycle, which covers a dequeue into the old context in
  the cycle of a mask change.

The queue table keeps the traffic class of the dequeue in each slot, loaded
at the delivery, and the class of the context that started each busy queue,
which the reader gives with its start. The slot frees and the busy bit rises
at the same edge, so the hold has no gap. The busy bit falls at the edge at
which the context reads the last cell and goes idle, so the next dequeue of q
can take either context. A later dequeue of q therefore never starts ahead of
an earlier one, and each frame of q leaves with the class of its own dequeue.
Before this rule a mask write let a later dequeue take the idle other context
and start first, or wait there on the busy queue and occupy that slot while a
low room bit held the earlier frame (KAHAYAN-SBM Design Review, cases D4 and
D5).

The table below follows a dequeue of queue q, accepted in cycle t into an
idle context c, with the earliest timing of the reader.

=====  ====================================  ==================================
Cycle  Slot of context c                     sch_q_ready of the queues of c
=====  ====================================  ==================================
t      free, claimed by the dequeue hit      as before
t+1    occupied, delivered to the reader     low (claim in t)
t+2    occupied, slot_busy set, frame        low (delivery in t+1)
       started by its lookup
t+3    free                                  low (slot_busy in t+2)
t+4    free                                  follows the frames of each queue
=====  ====================================  ==================================

A scheduler that dequeues queue q in cycle u only while sch_q_ready[q] is high
never finds the slot occupied, by the following steps.

#. sch_q_ready[q] high in cycle u means that in cycle u-1 the slot of q's
   context was neither occupied nor claimed.
#. The slot_busy bit in cycle u is set only if it was set in cycle u-1 or a
   dequeue was delivered in cycle u-1. Both count as occupied in cycle u-1.
#. A delivery in cycle u comes from the dequeue counted in cycle u-1, which
   claimed its slot in that cycle, or from the hold register. A held dequeue
   keeps sch_deq_ready low, so no dequeue is accepted in a cycle in which the
   hold register delivers.
#. The dequeue of cycle u therefore finds its slot free and is not held, so
   sch_deq_ready stays high in cycle u+1. After a core reset the hold
   register is empty, so by induction sch_deq_ready is never low for such a
   scheduler.

The cases below were worked through the same steps.

=================================  ===========================================
Case                               Handling
=================================  ===========================================
EXPRESS_MASK written               Dequeues take the mask from a register one
                                   cycle behind the configuration, and
                                   sch_q_ready maps each queue with the mask
                                   of the cycle in which it is computed, which
                                   is the mask of the next cycle's dequeues.
                                   The claim uses the mask of its own dequeue.
                                   Slots are indexed by reader context, which
                                   does not depend on the mask. A queue held by
                                   its old context stays low until that
                                   context has read its frame.
group in reset                     A dequeue for the group is delivered and
                                   occupies its slot like any other. The
                                   reader discards the frame when it starts
                                   it, whatever the room bits, so the slot
                                   frees within the discard of the previous
                                   frame.
slot frees in the cycle of a       The slot still counts as occupied in the
dequeue                            cycle in which slot_busy falls, so
                                   sch_q_ready rises one cycle after the slot
                                   frees. A dequeue of that context in the
                                   cycle before is held for one cycle and
                                   then served or dropped as before.
dequeue of a queue that is not     Ignored. It claims no slot, and waits in
ready                              the hold register only if the slot is
                                   occupied.
=================================  ===========================================

The clear adds the context select of the dequeue hits and one gate to the
path from sch_deq_valid and sch_deq_queue into the sch_q_ready registers, and
8 flops for the delayed mask. The hold by the other context adds a 3-bit
compare a queue and 112 flops (a 3-bit traffic class for each of the 16
slots and an express bit for each of the 64 queues). It changes no input of the readiness proof other than
the class of each start, which the proof takes as a free input.

----------------------------
5 Latency and throughput
----------------------------

5.1 Latency
~~~~~~~~~~~

The worst-case latency of an uncontended cut-through express frame is budgeted
in the table below. It is counted from the first beat sampled at the port to
the first beat sampled by the MAC row. Core cycles are counted from c0, the
cycle in which the writer sees the cell after the delayed write pointer. The
figure assumes that the 8 beats of the first cell arrive back to back, which
the KAHAYAN-SBM Interface (section 3.1) makes a rule of the MAC row for every
cell of an express frame.

========  =========  ================================================================
Cycles    Time       Step
========  =========  ================================================================
9 group   72.0 ns    beats 0 to 7 sampled into the pin register, cell written into
                     the ingress FIFO one group cycle after the last beat
3 core    26.1 ns    write pointer through the two-flop synchronizer, worst phase
1 core    8.7 ns     write pointer delay behind the group reset clear
1 core    8.7 ns     c0 cell arriving, hash and request register
3 core    26.1 ns    c1 bank choice, c2 write pin registers, c3 word 0 written and
                     enqueue decided
4 core    34.8 ns    c4 table update and sch_q_ready, c5 dequeue sampled, c6
                     dequeue register to the reader, c7 head lookup and read pick
5 core    43.5 ns    c8 read grant and read pin registers, c9 word 0 read, c10
                     register at the pins, c11 transit register, c12 egress FIFO
                     write
3 group   24.0 ns    write pointer through the two-flop synchronizer, worst phase
2 group   16.0 ns    unpacker output register, MAC row sampling edge
total     259.8 ns   17 core cycles and 14 group cycles
========  =========  ================================================================

The total is 17 core cycles (147.8 ns) and 14 group cycles (112.0 ns), which
is 29.9 core cycles against the limit of 30. The margin is 0.1 core cycle
(1 ns), so no register can be added in either domain on this path. The
request for a bank in the cycle in which the cell arrives and the single
extra pointer delay won two cycles, which pay for the registered read
request and the registered dequeue. The latency run measures 28.52 core
cycles, because random clock phases seldom meet the worst phase of both
synchronizers.

The part of the path after the dequeue does not depend on the ingress
synchronizer. A dequeue accepted at the end of c5 reaches the egress FIFO at
the end of c12, 7 core cycles later, and the first beat is sampled by the MAC
row at most 5 group cycles after that. When the head cell of the frame is
still the tail of its queue at the lookup, the read is picked in the lookup
cycle (section 4.5), and the first beat of an uncontended frame is taken at
most 7 core cycles and 5 group cycles (100.9 ns at nominal clocks) after the
edge at which its dequeue is accepted. This bound holds at every clock phase,
so the latency run checks it for every frame.

5.2 Throughput
~~~~~~~~~~~~~~

Each writer and each reader moves one cell every 4 core cycles, because a cell
is 4 words and a bank takes one word a cycle. The block therefore moves at
most 2 cells in and 2 cells out every 4 core cycles, or 0.5 cells a core cycle
each way.

With full cells this ceiling is reached only without bank conflicts, and the
design falls short of it. A reader loses a cycle whenever its pick is due and
the next cell of every waiting context lies in a bank that a writer's burst or
the other reader holds, and a writer loses one when a read takes its chosen
bank. The saturate_cells run (section 8.1) of commit 4701b50 measures 1.992
cells in and 1.961 out every 4 core cycles with 8 banks. With 6 banks, a copy of the bench built
with NUM_BANKS of 6 measures 1.985 to 1.987 in and 1.934 to 1.941 out over
eight seeds. Both miss the 2 cells of the requirements. Frames whose last cell
is short free their bank sooner, so the 65-byte mix of the saturate run moves
more than 2 cells each way.

Eight ports at 1 Gb/s carry 8.695 bytes in a core cycle. With full cells and no
framing overhead this is 0.272 cells a core cycle each way, so the capacity is
1.84 times line rate. The worst frame length is 65 bytes, which takes 3 cells
in 85 byte times (with 20 bytes of preamble and gap). Line rate is then
0.307 cells a core cycle, and the capacity is 1.63 times line rate.

A group stream at 125 MHz carries 4 bytes a group cycle, which is line rate
for 4 ports. The saturate run therefore drives the group clocks at 4.0 ns.

5.3 FIFO depths
~~~~~~~~~~~~~~~

The ingress FIFO holds 8 cells. A new cell is seen by the core 4 core cycles
after it is written (2 synchronizer stages, the extra delay stage of section
6.3 and the valid register), the writer pops one cell every 4 core cycles, and
a freed entry is seen by the group after the read pointer crosses back
(3 group cycles). The loop is about 100 ns, or 2.9 cells at the writer's rate
of one cell every 34.8 ns. The saturate run found the FIFO of 4 cells
empty in 2 to 3% of the core cycles, which cost the same share of the
ingress throughput, and 8 entries, the next power of two for Gray pointers,
left it never empty.

The egress FIFO holds 16 words (4 cells). At saturation each reader pushes one
word a core cycle, and the credit loop through both pointer synchronizers is
8.6 to 9.8 core cycles. At least 10 words are needed, and 16 is the next
power of two for Gray pointers. The margin is 6 words.

5.4 Room of an egress context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The MAC row lowers the room bit of a context at a group clock edge g0. The
cells of that context that can still be sent after g0 are bounded in three
steps.

#. The bit passes two flops into the core. Its input budget and the 8.0 ns
   bound of the crossing let it reach the first flop up to one core period
   after g0, so a pick registered at the fourth core edge after g0 can still
   have seen it high, and its cell starts in the next cycle. No later pick
   selects the context.
#. A pick needs fewer than 4 cells of the context in flight. A pop by the
   unpacker reaches the pick at the earliest four core edges later (two
   synchronizer flops, fifo_free and the registered comparison). Every cell
   that a pick up to the fourth edge after g0 could start in place of a
   retired one therefore replaces a cell whose last word had left the FIFO
   before g0. Such a cell was sent before g0, except for the beat that the
   output register of the unpacker may still hold.
#. That output register holds at most one beat, and it belongs to a cell
   that is no longer counted.

At most 4 counted cells and the cell of that one beat are sent after g0, so
the MAC row must keep room for N = 5 cells (160 bytes) of each context. The
bound is reached when the egress FIFO holds four full cells of the context
while the output register holds the last beat of the cell before, which needs
tready low at that moment. With tready high that beat leaves before its pop
can be counted, and at most 4 cells follow g0. Without the limit the FIFO
alone could hold 16 one-word cells of one context.

The limit of 4 cells equals the FIFO depth in full cells, so it does not lower
the rate of a single context with full cells. The per-context count costs
about 100 flops and 1,000 cells in each reader.

-----------------------------------------
6 Clocks, resets, crossings and test
-----------------------------------------

6.1 Clocks
~~~~~~~~~~

The SDC clocks are given below. The port budgets follow from the requirements
and from the register placed at every port.

=========  ========  ==========  =============  =======================================
Clock      Period    Setup unc.  Max insertion  Port budget left inside the block
=========  ========  ==========  =============  =======================================
clk_core   8.695 ns  0.26 ns     3.0 ns         8.695 - 4.3 - 0.26 = 4.14 ns each way
clk_pga    8.0 ns    0.24 ns     2.7 ns         8.0 - 3.2 - 0.24 = 4.56 ns each way
clk_pgb    8.0 ns    0.24 ns     2.7 ns         8.0 - 3.2 - 0.24 = 4.56 ns each way
clk_scan   40.0 ns   1.0 ns      not limited    40 - 10 - 10 = 20 ns for the path
=========  ========  ==========  =============  =======================================

Hold uncertainty is 50 ps on every clock. Every port is driven by
sg13g2_buf_4 and loaded with 10 fF in every mode. The skew limits are 0.6 ns
on the core clock and 0.5 ns on the group clocks.

The bank read path is the tightest inside the core. Clock to DOUT of the bank
macro is 6.31 to 6.73 ns at the slow corner, which leaves about 0.9 ns for
setup, OCV and wire, so the read register is placed at the macro pins and the
SRAM clock pins are made early by useful skew.

6.2 Crossings
~~~~~~~~~~~~~

The crossings are listed below. Every set_max_delay is at most 8.0 ns, one
group clock period.

=================================  ================  ===================================
Crossing                           From, to          Method
=================================  ================  ===================================
ingress FIFO pointers              group, core       Gray code, two flops, set_max_delay
                                                     8.0 ns
egress FIFO pointers               core, group       Gray code, two flops, set_max_delay
                                                     8.0 ns
FIFO storage read                  writer, reader    data held stable by the pointers
group reset into the core          group pin, core   asynchronous capture, synchronous
                                                     assertion and release
core reset into each group         core pin, group   sbm_reset_sync on the group clock
GROUP_ENABLE into the group        core, group       sbm_sync, then the group reset
group clock counter                group, core       Gray code, sbm_sync, stop detection
room bits                          MAC row, core     sbm_sync of 8 bits for each group,
                                                     each bit independent
=================================  ================  ===================================

6.3 Resets
~~~~~~~~~~

Each domain has its own sbm_reset_sync of two flops with asynchronous
assertion. The raw reset of a group combines rst_pgX_n, its configured enable
and its clock stop detection. It feeds the group's own synchronizer and a core
synchronizer that clears the core side of the group's two FIFOs, closes its
frame records and starts sbm_reclaim. The core reset comes only from
rst_core_n, because the configuration lives in the core. rst_core_n also
reaches each group through a synchronizer on the group clock. While the core
is in reset, each group holds tready low, discards its FIFO contents and closes
each open egress frame with one abort beat.

The group reset is captured asynchronously in the core but asserted to the
core logic on a core clock edge. An asynchronous assertion would reach shared
core logic (the mapper, queue table and free maps) at an arbitrary phase and
could corrupt it. The synchronized ingress write pointer is delayed by one more
core cycle before the valid register of the read side. The clear then reaches
the writer 3 core edges after the pin, and a pointer value that the group
reset has changed reaches it 4 edges after, or 3 when the two synchronizers
resolve one cycle apart. The writer gates every pop and choice with the clear
in the same cycle, so the equal case is safe. The delay cycle is included in
the latency budget.

The entries of the ingress FIFO have no reset. A pin reset of a group reaches
the write side at once but the writer only 3 core edges later, and in between
the writer can still pop the cell at the head. A reset of the entries would
hand it an all-zero record, which looks like the next cell of context 0 and
would be linked into the open frame of that context under the port count of
another frame. Without the reset the cell is the one that was written, and its
frame is completed or closed by the clear like any other.

A configured disable passes through the group clock first. The group drops
tready and closes its open egress frames with abort, and then its reset
asserts. If that has not happened within 64 core cycles, the reset is asserted
asynchronously. Clearing group B's enable in-band is ignored, so that port 7
cannot lock out the configuration.

Every core clear of a group that its pin, its enable or a stopped clock
starts, and the group reset that the core asserts with it, lasts at least 16
core cycles from its assertion. A clock that restarts just after its stop is
detected, or a short pulse on the pin, would otherwise end the clear while a
cell read that started before it still has words in the reader's pipeline (up
to 7 core cycles), and those words would enter the emptied egress FIFO. A
core reset empties those pipelines itself, so the clear count resets to its
end value. The clear that a core reset leaves lasts only until the port reset
synchronizer has filled, and the group reset stays released through it.

The minimum reset length is 16 cycles of every running clock that the reset
must clear. The longest sequence it must clear is the two-flop synchronizer,
the two-cycle write pointer delay and a pointer synchronizer on the far side,
at most 7 cycles of either clock, so 16 cycles leave more than twice that. At
nominal frequencies 16 core cycles are 139 ns, so 150 ns covers every reset. The reset tree of the core is built like
a clock tree from a synchronizer at the south centre, for recovery and removal
along the full length of the block.

6.4 Clock stop
~~~~~~~~~~~~~~

A 3-bit Gray counter in each group domain advances on every group clock edge,
outside the group's internal reset, and is sampled in the core through
sbm_sync. When it shows no change for 16 core cycles, the group is taken as
stopped and held in reset until a change is seen again, and for at least 16
core cycles (section 6.3). A stopped group then
never holds a bank, a queue or a pending chain that the other group needs.

A single toggle flop would not do. It runs at half the group clock, and a
toggle within 115 / 32 = 3.6 MHz of 115 MHz aliases to a signal that stays
still for 16 samples, which is any group clock period between 4.2 and 4.5 ns.
The counter repeats only every 8 group cycles. The sampled value stays still
for 16 core cycles only when a core period is within 1/16 of a multiple of
8 group periods, which needs a group period of 1.09 ns (8.695 / 8) or a
fraction of it, or when the group period is above 16 core cycles (139 ns). No
legal clock comes near either.

6.5 Scan
~~~~~~~~

Full scan uses sg13g2_sdfrbpq flops. In test mode (scan_mode high)
sbm_clock_mux gives all three domain clocks clk_scan, and the reset
synchronizers are bypassed to their pins. Chains never cross a domain, so no
lockup latches are needed, and no chain ends on the first stage of a
synchronizer. Chains 0 to 3 are on clk_core, 4 and 5 on clk_pga and 6 and 7 on
clk_pgb. With about 3,300 flops in each group domain and 10,400 in the core,
the chains hold about 1,650 and 2,600 flops, and one load takes about 104 us
at 25 MHz.

Clock gates are sbm_clock_gate cells (sg13g2_slgcp_1) with SCE driven by
scan_en. They are placed on the packer context words, the free bitmaps, the
queue table entries and the configuration registers.

-----------
7 Floorplan
-----------

The sizes in this section are first estimates, set again at the trial
synthesis. The derivation of the floorplan is given in full in the
KAHAYAN-SBM Physical Design.

7.1 Outline
~~~~~~~~~~~

The outline is four times as long as it is high. Utilization is standard-cell
area over core area less macro area, 52% at the start. The macro and cell
areas give the core size as follows.

===================================  ================================  ==========
Item                                 Derivation                        Area
===================================  ================================  ==========
bank macros                          8 x 784.48 um x 191.34 um         1.201 mm2
link macros                          2 x 402.61 um x 219.77 um         0.177 mm2
scan flops                           17,000 x 63.5 um2                 1.080 mm2
other cells                          24,000 x about 10.9 um2           0.262 mm2
core area                            1.378 + 1.34 / 0.52               3.96 mm2
===================================  ================================  ==========

The core is therefore about 4.0 mm x 1.0 mm, with 51% utilization outside the
macros.

7.2 Bands
~~~~~~~~~

The block is divided into bands running east to west, listed from north to
south below. Each band is sized from its own contents, and logic also fills
the channels between the SRAMs and the south band, so that no region is much
denser than 52%.

==========  ======  ============================================================
Band        Height  Contents
==========  ======  ============================================================
north       260 um  group A west, group B east: port registers, packers, FIFO
                    storage, unpackers, group reset and clock muxes
SRAM row N  191 um  banks 0 to 3 in R0, pins facing south, channels of about
                    170 um between them and at the ends
spine       320 um  bank ports at both pin edges, writers west of centre,
                    mapper, free maps, link RAMs and queue table at the centre,
                    readers east of centre, configuration
SRAM row S  191 um  banks 4 to 7 in MX, pins facing north
south       38 um   scheduler port registers, core clock root and reset
                    synchronizer
==========  ======  ============================================================

The heights add to 1,000 um. A row holds 4 banks of 784.48 um, so 862 um of
the 4.0 mm are left for 5 channels of 172 um. The channels of one row have an
area of 5 x 172 um x 191 um = 0.165 mm2.

The north band holds about 9,000 flops and 16,500 cells, 0.65 mm2 in all.
Alone its 1.04 mm2 would be 63% full, and with the channels of row N it is
1.21 mm2 and 54%. The spine holds about 8,600 flops and 24,600 cells,
0.72 mm2, in 1.10 mm2 left beside the link RAMs. With the channels of row S
and the south band it has 1.42 mm2 and is 51% full.

7.3 Macros, routing and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks stay in R0 or MX because their signal pins lie on Metal2 along one
edge, and both rows face the spine. The read registers sit at the pins. The
link RAMs sit side by side at the centre of the spine, 805 um wide, and leave
50 um above and below them in the 320 um spine.

Metal5 runs east to west, so signals between the bands cross the SRAM rows in
the channels on Metal2 and Metal4, or over the SRAMs on TopMetal1 only. The
core clock enters at the south centre and runs on a trunk along the spine,
2.0 mm to either end, and its leaves reach the north band through the
channels. The block routes up to TopMetal1 and its supply pins are on
TopMetal1. TopMetal2 is left to the chip. The grid uses Metal5 straps over the
Metal4 supply pins of the SRAMs, and the static IR drop limit is 3% on each
rail.

7.4 Pins
~~~~~~~~

The north edge carries 103 pins a group, 206 in all, with group A on the west
half and group B on the east half, which is one pin every 19 um. The south edge
carries 232 pins: clk_core and rst_core_n at the centre, the scheduler ports
(211 pins) and the test ports, with the scan chains of each domain on the
flank nearest that domain's logic.

7.5 RTL freeze
~~~~~~~~~~~~~~

The RTL is frozen at its state of commit 7962d89. A later change needs a
reason from a report, a review or a failing test, and is listed in the run
records. The frozen RTL measures as follows in the placement of run 014.

===================================  ===================================
Item                                 Value
===================================  ===================================
cells after synthesis (no buffers)   80,962, of which 20,945 flops
standard-cell area at the start      1,953,091 um2 (scan 304,021 um2 and
                                     ties 80,697 um2 included)
macro area                           1,377,782 um2
core                                 4,536.00 um x 1,134.00 um
die                                  4,556.16 um x 1,149.12 um
starting utilization                 51.9%
core aspect ratio                    4.0 : 1
===================================  ===================================

The changes made since the freeze are listed below.

* The limits run's case with four held ports failed at seed 5, where a cell
  of group B was dropped while its port held 3 cells against a limit of 4.
  In the cycle in which writer A took a bank again after a read had taken its
  first choice, the mapper counted writer A's withdrawn choice for writer B
  besides its new take. Commit 071e116 counts a withdrawn choice for neither
  writer. The release runs 017 and 018 were built from the frozen RTL, before
  this change.
* Case 1 of the second review in the KAHAYAN-SBM Design Review showed that one
  egress tready for a group lets a suspended preemptable context stop every
  context of the group, including an express frame of the same port queued
  behind it in the egress FIFO. The room bits pga_out_room and pgb_out_room
  were added, with the reader rules of section 4.5 and the room of section
  5.4. Each reader gains about 100 flops and 1,000 cells, and the north edge
  16 pins.
* With the room bits, a frame dequeued behind a started frame that waited for
  its room bit occupied the pending slot until the started frame had been
  read, and a further dequeue for that context held sch_deq_ready low and
  stopped every dequeue of both groups meanwhile. Case 1 of
  the second review in the KAHAYAN-SBM Design Review requires that a context
  held back for a long time stalls neither the other contexts of its group
  nor the other group. sch_q_ready[q] is now low while the pending slot of
  q's egress context is occupied, and dequeues take the express mask one
  cycle late, as section 4.11 describes. A scheduler that dequeues only ready
  queues never waits on a slot. The queue table gains 8 flops.
* Cases D4 and D5 of the review of the room bits in the KAHAYAN-SBM Design
  Review showed that an EXPRESS_MASK write while a dequeue of a queue waited
  in the slot of one context let a later dequeue of the same queue take the
  other context. The two frames left with their classes swapped, or the later
  dequeue waited on the busy queue in the express slot and held back the
  express frames of its port while a low room bit held the earlier frame.
  sch_q_ready of a queue is now low while the other context of its port holds
  the queue, as section 4.11 describes. The queue table gains 112 flops, and
  the reader reports the class of each start.
* Case D6 of the same review showed preemptable cells starting between the
  cells of an express frame of the same port while the express context read
  its next link entry, so the cells left as E0 P0 E1 P1. The preemptable
  context now waits while the express context has a frame in progress and
  room (section 4.5). Only preemptable picks are removed, so the express
  frame is not slowed.
* A bench case with configuration frames of 27 to 31 bytes showed write 2
  performed with bytes of the context's earlier cell, because its bound of 32
  bytes was cut to the 5 bits of the cell count and read as 0. The count is
  now compared at 6 bits (section 6.1 of the KAHAYAN-SBM Interface).
* A bench case with one-cell express frames showed the first beat 109.5 ns
  after the dequeue against the 100.9 ns of section 5.1, because a cell that
  ended its frame at its lookup waited a cycle for the ordinary pick. Such a
  cell is now picked in the lookup cycle as well (section 4.5).
* A bench case with group clock stops that ended 19.5 to 22 core cycles after
  the clock's last edge showed fragments of frames leaving after the restart,
  because the clear lasted only a few cycles while a cell read already in
  the reader's pipeline pushed its later words. Every group clear now lasts
  at least 16 core cycles (section 6.3). The group control gains 6 flops.
* A bench case with a core reset of minimum length and tready held low showed
  an offered egress beat withdrawn before it was taken, because the clear
  length also acted on the clear that a core reset leaves and reset both
  groups after the release. The clear count now resets to its end value, so
  a core reset puts no group into reset (section 6.3).

-------------------
8 Verification plan
-------------------

The specification and a transaction-level SystemVerilog reference model come
before the RTL. The self-checking testbench is written from the KAHAYAN-SBM
Interface by an author other than the RTL author, and scores every egress
frame against the model. The queue protocol and the write and read pipeline
are model-checked in Murphi before the queue RTL is written, as described in
the KAHAYAN-SBM Protocol Models. Each counterexample found there becomes a
bench case.

8.1 Bench runs
~~~~~~~~~~~~~~

The bench runs are listed below with the figures they print.

==============  ===================================================================
Run             Content
==============  ===================================================================
workload        all 8 ports at line rate, nominal clocks, activity for power
saturate        group clocks at 4.0 ns, buffer prefilled, many queues, full-cell
                and 65-byte frames, prints FIGURE cells_in_per_4_cycles and
                cells_out_per_4_cycles (goal at least 2.0 each), then first beats
                on open contexts right after a refusal with another beat in the
                next cycle, then saturate_cells: frames of 1 to 8 full cells
                only, half the buffer as backlog and a dequeue in every core
                cycle, prints FIGURE full_cell_cells_in_per_4_cycles and
                full_cell_cells_out_per_4_cycles over 8,000 core cycles,
                which the sign-off goals hold to 1.992 in and 1.996 out (2.0
                less the cells that the FIFOs hold at the window's edges)
latency         idle block, random clock phases, express cells under the
                cell-burst rule, prints FIGURE express_latency_cycles for the
                worst frame (goal at most 30) and checks the bound from the
                dequeue to the first beat for every frame; the same run then
                goes on to latency_spaced and to latency_cells, one-cell
                express frames of 1 to 32 bytes held to the same bound, and
                to latency_gate, one-cell frames of group A whose gate is
                closed now and open next for 24 core cycles before their
                dequeue, held to the same bound while both writers store
                one-cell frames for group B at their full rate
latency_spaced  as latency, with one beat every four group cycles, as a 1 Gb/s
                port delivers outside the rule, prints FIGURE
                spaced_express_latency_cycles
egress_room     the second review's case 1 with a MAC row model that suspends a
                preemptable context with a short buffer, room falls in every
                phase of a cell in flight, a group reset and a stopped clock
                while a room bit is low, one context held low for 25 us while
                the others carry traffic, and random room bits on every context
preempt         802.3br interleaving of express and preemptable contexts,
                preemptable-tagged frames to express classes, then
                express_cells: an express and a preemptable frame to one port,
                no preemptable cell while the express frame has cells left
limits          port limits and a full buffer, with a slow cut-through frame
                caught up by its reader while the buffer fills to its last
                cells, the last free cell offered to a cell of each group at
                once (six times, exactly one stored), and each port in turn held
                at a limit of 5 cells by one-cell frames from both groups while
                its frames are read, sch_free_cells checked every core cycle
                against that limit, and four ports held two cells below their
                limits while the other ports are written and read, each then
                given one cell from each group at once and checked against the
                exact count of its port
config          every register, EXPRESS_MASK change mid-frame, group A disabled
                mid-frame in both directions, then mask_swap and mask_room: a
                mask write while a dequeue waits in one context's slot, with
                tready low (on each port of group A) or the preemptable room
                low, then config_short: configuration frames of 27 to 31
                bytes whose write 2 reaches past the frame's end, after which
                PORT_LIMIT must be unchanged
errors          err, first beats on open contexts, stray beats, aborts while the
                reader waits, aborts with a stored frame behind, a frame opened
                behind an aborted tail, a queue holding one frame
group_stop      clock of group A stopped at a random phase with traffic on both
                groups, reset asserted and released, clock restarted, also a
                stop without a reset and a disable while stopped, then
                stop_restart and stop_short
stop_restart    group A stopped, reset while stopped, released and restarted in
                each of 10 group cycles after a cell is written into its
                ingress FIFO, in each group cycle after the dequeue of a cell
                for port 2 until the cell has left, and at six random phases,
                each case on a seed of its own and with each group sending to
                its own ports, then every cell of the buffer written once,
                then a race of both writers for the last free cell beside a
                freed one (section 4.3)
stop_short      group A's clock stopped 60 times without reset and restarted
                20 to 22 core cycles after its last edge, with dequeues for
                group A during the stop, every open frame closed by one abort
                beat and no fragment leaving
resets          each reset alone and the four sets together at minimum length,
                twice at random points of random traffic on seeds of their own,
                with a beat waiting at both group ports and a dequeue in the
                first cycle after each release, after a power-on from random
                register values, then group A, group B and the core each reset
                once in every cycle of a cell crossing into the core and of one
                crossing out to each group, at points 7.9 ns apart, then
                core_hold: a core reset of minimum length with both tready
                inputs held low from before the assertion until 200 core
                cycles after the release, once with a data beat on offer in
                each group and once with an express frame of each group open
                between cells, each offered beat held until taken and each
                open frame closed by exactly one abort beat
ordering        ports of both groups sending to one queue at once, completions in
                one cycle, both readers on one bank, cut-through frames read
                through preemptable contexts
scan_clock      functional traffic in scan mode with scan_en low, every domain
                clocked from clk_scan through its clock mux
==============  ===================================================================

The group_stop run checks the exit criterion of the block. Every frame that
enters and leaves at group B must leave whole, and the frames of one ingress
context and queue must leave in the order in which they arrived. The first
frame that group A takes after each restart must leave whole before the next
case begins. After the drain sch_free_cells must read 128 x NUM_BANKS. The
free bitmaps are not visible at a port, and sch_free_cells is a count kept
beside them, so the bench then writes frames of exactly 128 x NUM_BANKS cells
with no dequeue, and sch_free_cells must reach 0 with no frame dropped. A core
reset frees these cells, and the run ends with one summary line of its seeds
and figures.

Every run checks the readiness of the queues in each core cycle. A dequeue of
a queue whose sch_q_ready is high must be accepted without a wait, and
sch_deq_ready may be low only while some reader context holds a frame behind
another. A queue that has held a complete frame for 100 core cycles must show
sch_q_ready high unless the pending slot of its context may be occupied
(KAHAYAN-SBM Interface, section 5.3). These checks stay on after a group
reset. Only the check of sch_deq_ready pauses, while the group is held in
reset or disabled. The frames that the reset leaves dequeued for the group are
freed without output, and a frame that waits in a pending slot keeps the slot
occupied until its context has freed the frames ahead of it, which can be
after the release. The model keeps these frames for each context in the order
of their dequeues, and counts them as held dequeues. The frame at the front of
a context counts as freed once its last cell is in the buffer or its abort is
known, the group has been cleared, and 7 core cycles have passed for each of
its cells and for each cell that the other contexts of the same reader still
have to free, with 8 more cycles for the slot to free and sch_q_ready to rise.
The interface gives no rate for this discard, so the bench takes the slowest
rate that it gives for the reclaim, which follows the chains in the same way
(section 7.2). The group_stop, resets and egress_room runs pass with 2 core
cycles a cell, and egress_room fails with 1.

8.2 Runs for the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each finding of the design review is covered by the run listed below. The
findings themselves are kept in the KAHAYAN-SBM Design Review.

========  ==================================================================
Finding   Run or check
========  ==================================================================
R1        ordering, config (mask change mid-frame), Murphi order check
R2        limits, Murphi ownership check
R3        errors (abort while the reader waits, one frame in a queue)
R4        saturate (cells_out_per_4_cycles)
R5        resets (core reset alone in mid-traffic)
R6        config (disable mid-frame), group_stop (disable while stopped)
R7        trial placement, band utilization in the floorplan check
R8        saturate with 65-byte frames
R9        latency (express_latency_cycles)
R10       global route congestion map of the channels
second 1  egress_room, formal proof of the queue table's readiness
second 2  latency (under the cell rule), latency_spaced (outside it)
second 3  group_stop (stop without a reset)
second 4  resets, config
second 5  preempt
second 6  resets, group_stop
D1 to D3  egress_room, group_stop, formal proof of the queue table's readiness
D4, D5    config (mask_swap, mask_room)
D6        preempt (express_cells)
========  ==================================================================

8.3 Other checks
~~~~~~~~~~~~~~~~

A scan shift simulation passes a pattern through every chain. A short
four-state simulation in Icarus checks that no control output is unknown after
reset. The sign-off command checks the bench on RTL and netlists, coverage and
mutants, equivalence, crossings, timing in both modes at the slow and fast
corners, and the physical checks.

--------------
9 Known limits
--------------

The items below remain.

* The latency of 30 core cycles holds only under the cell rule of the
  KAHAYAN-SBM Interface (section 3.1), which costs the MAC row an express
  buffer of 32 to 56 bytes for each port (KAHAYAN-SBM Integration Notes,
  section 5). The latency_spaced run sends express frames with one
  beat every four group cycles, outside the rule, and reads 46.92 core
  cycles. About 19 of these are the spacing of the first cell's beats, and
  the rest matches the latency run. Such frames still arrive intact and in
  order.
* A frame dequeued into an idle context starts at once, whatever its room
  bit, and frees the slot. While a started frame waits for its room bit, the
  next frame dequeued for that context occupies the slot until the started
  frame has been read, so a further dequeue for that context holds
  sch_deq_ready low. This stops the dequeues of both groups until the started
  frame has been read. A scheduler that follows sch_q_ready never makes such
  a dequeue.
* sch_q_ready follows a pending slot one cycle late. After a dequeue into an
  idle context its queues are low for at least 3 cycles, so one context takes
  at most one dequeue every 4 core cycles.
* After an EXPRESS_MASK write, a queue whose earlier frame is held in its old
  context by a low room bit stays not ready until the bit rises and that frame
  has been read, even though its new context may have room. The frames of a
  queue leave in the order of their dequeues, so the wait is part of the
  order, and it holds back no other queue.
* The preemptable context of a port waits for the whole of an express frame
  with room, including a cut-through express frame whose cells arrive slowly
  at the ingress. A preemptable frame can thus wait for as long as an express
  frame takes to arrive, which at 1 Gb/s is 12.2 us for 1,522 bytes, and longer
  when the express frame's beats are spaced outside the cell rule.
