.. ============================================================================
.. protocol_models.rst  Murphi models of the queue protocol
.. ============================================================================

===========================
KAHAYAN-SBM Protocol Models
===========================

--------
1 Design
--------

Cell ownership, queue order and the replay rules at a queue tail are the main
job of the buffer, so they are checked with two small Murphi models in
``model/``. Both are explicit-state models run with rumur (Debian package
``rumur``). Each is kept at the smallest size at which requests collide on
one cell, queue, bank or RAM port. The rules the models had to fix are listed
in section 4 and must be stated by the KAHAYAN-SBM Specification. Every
counterexample in section 5 is a bench case.

1.1 Message model
~~~~~~~~~~~~~~~~~

``model/sbm_messages.m`` holds the units that own cells and the messages
between them: the free map, the frame records of the writers, the queue table
with its open frame and pending chain, the reader contexts and sbm_reclaim.
Each rule is one step of one unit. A unit that receives a message its state
does not expect stops the run with an error, for example a free of a free
cell, an enqueue from a context that does not own the open frame, a splice
onto a tail held by a reader, or a writer event for a reader that is not
waiting at the tail.

Its contents are listed below.

==================  ===========================================================
Part                Contents
==================  ===========================================================
cells               4 (2 banks of 2 slots), each with its link entry
ingress             2 groups of 2 contexts, first and later cells, last, err,
                    drop at any cell (port limit or no free slot)
cut-through         decided at the first cell from the express flag and
                    whether the queue is open
queues              2, each with head, tail, tail last flag and aborted end,
                    open frame and owner, pending chain, ready frame count
readers             1 context for each queue, one pending dequeue slot each
reclaim             one chain of dropped cells, walked one cell a step
group reset         ends every frame record of a group in one step
==================  ===========================================================

Cells, groups with their queues, and the contexts of a group are scalarsets,
so symmetric states are merged.

1.2 Pipeline model
~~~~~~~~~~~~~~~~~~

``model/sbm_pipeline.m`` runs the write and read pipelines cycle by cycle, one
rule firing being one core cycle. It holds the free bitmap with its registered
first free view, the bank ownership counters, the link RAM with the write
registered at its pins, the queue table, the frame records and the reader.
Only the stalls and bypasses of the KAHAYAN-SBM Specification section 4 are
modelled, with the schedules of section 4 below.

The timing of one cell is given in the table below.

=========================  ====================================================
Step                       Cycle
=========================  ====================================================
pop from ingress FIFO      c0
bank choice                c1, for pins in c3 to c6
bank choice register       c2
word 0 at the pins         c3, operation issued to the link slot
words 1 to 3 at the pins   c4 to c6
queue table change         first operation slot at or after c3 in which the
                           queue was not changed in the cycle before
link write at RAM pins     one cycle after the queue table change
reader lookup and claim    t, for pins in t+2 to t+5
cell freed                 end of t+5, the last word at the pins
=========================  ====================================================

A writer pops at most one cell every 4 cycles. The scheduler dequeues the
lowest ready queue in the cycle after sch_q_ready rises.

--------------------
2 Sizes and results
--------------------

The results below are from ``make model`` with 4 threads on the project
machine.

================  ==========================================  ===========  ========  =========
Model             Size                                        States       Time      Result
================  ==========================================  ===========  ========  =========
sbm_messages      2 x 2 cells, 2 queues, 2 groups of 2        5,123,332    139 s     no error
                  contexts, 2 reader contexts
sbm_pipeline      2 x 2 cells, 1 queue, 2 groups of 1         7,783,834    87 s      no error
                  context, 1 reader context, 3 cells a
                  group
================  ==========================================  ===========  ========  =========

Each state takes 274 bits in the message model and 470 bits in the pipeline
model. Generating and compiling each verifier adds about 20 s.

The pipeline model with 2 queues and 2 reader contexts had explored more than
24 million states after 340 s without finishing, so it was cut to the size in
the table (section 7).

--------
3 Checks
--------

The properties checked by both models are listed below.

=========  ====================================================================
Property   Check
=========  ====================================================================
ownership  every cell is counted exactly once over the free map, the private
           chains of the frame records, the queue chains, the pending chains,
           the cells held by readers and the reclaim chain, and every chain
           reaches its tail. The pipeline model also counts cells between
           bank choice and their link operation, and fails a link write that
           reaches a cell that was free or had a new owner when the cycle
           began.
data       each cell carries the group, queue, order rank and cell index of
           the frame that wrote it. A reader must take a first cell with
           index 0 and then the cells of the same frame in index order. The
           pipeline model fails a read of a word before it is written and a
           link read that returns no entry.
order      a frame may leave only when no older frame of its context to the
           same queue is still in the buffer. A second open frame in a queue,
           or a splice onto a held tail, is an error. The open frame of a
           queue and the cut-through record of its owner must agree, and a
           pending chain exists only behind an open frame.
progress   at any state the inputs may stop. From then on no frame starts,
           each open frame is closed by its next cell and the scheduler takes
           every ready frame. The message model requires each step to lower a
           work measure (cells in use, queued frames, busy readers and
           records), and a state with work left and no enabled step is a
           deadlock. The pipeline model requires the measure to fall at least
           once every 16 cycles. The longest legitimate gap found is between
           13 and 16 cycles (a limit of 12 fails on a reader that waits for a
           bank and then reads 4 words).
resources  the pipeline model fails two accesses to one bank in one cycle,
           two link writes or two link reads in one cycle, and a write burst
           that overlaps the next cell.
=========  ====================================================================

Cover statements make sure that the races of interest are reached. A cover
that is never hit fails the run. Their counts from the same runs are given in
the table below.

==============  ===============================================================  ===========
Model           Cover                                                            Hits
==============  ===============================================================  ===========
sbm_messages    dropped chain joins the reclaim chain                            144,528
sbm_messages    pending chain spliced behind the open frame                      869,348
sbm_messages    successor linked while the reader waits at the tail              50,712
sbm_messages    abort reaches a reader at the tail                               841,588
sbm_messages    reader takes an aborted end at the tail                          700,460
sbm_messages    group reset aborts a cut-through frame and drops a stored frame  164,336
sbm_pipeline    link read meets the link write of its entry                      27,418
sbm_pipeline    splice onto a queue whose last cell is taken in the same cycle   59,912
sbm_pipeline    successor linked in the cycle the reader takes the tail          11,600
sbm_pipeline    successor linked while the reader waits at the tail              76,806
sbm_pipeline    abort reaches a reader at the tail                               229,082
sbm_pipeline    pending chain spliced behind the open frame                      198,423
sbm_pipeline    reader waits for a bank                                          404,141
sbm_pipeline    writer holds a cell for an owned bank                            747,811
sbm_pipeline    cell dropped for lack of a free slot                             509,725
sbm_pipeline    reclaim reads a link entry                                       21,355
sbm_pipeline    link write meets the free of its cell                            75,322
==============  ===============================================================  ===========

---------------
4 Decided rules
---------------

The plan leaves the rules below open. The models check them as stated, and
the specification must state each of them.

#. **Queue head.** The head of a queue names the next cell its reader will
   take. The reader moves the head to the next pointer of the cell it takes.
   When it takes the tail of an ended frame (last flag or aborted end in the
   queue table), the queue becomes empty in that cycle.
#. **Held tail.** When the reader takes the tail of the open frame, the queue
   is marked held and the cell belongs to the reader. The reader reads the
   cell and keeps it until the enqueue event (next pointer) or the abort event
   of the owning writer. Only then is the cell freed. An enqueue onto a held
   queue writes the link entry of the held cell, loads the head with the new
   cell and sends the event.
#. **Abort at a held tail.** An abort while the tail is held sends the abort
   event, empties the queue and writes no link entry. The pending chain, if
   any, then loads the head. The reader has already sent the held cell
   without an end, so it closes the frame with one word carrying frame_end and
   abort (1 byte, data undefined), as in the abort beat of the KAHAYAN-SBM
   Interface.
#. **Same cycle in the queue table.** A reader taking a cell and a writer
   operation on the same queue in one cycle are applied reader first.
   Therefore an enqueue in the cycle in which the reader takes the tail of
   the open frame delivers its event to that reader, and an enqueue or splice
   in the cycle in which the reader takes the last cell of an ended frame
   loads the head with its own first cell. A link write into that taken tail
   is harmless (the cell is freed only after its last word), but it is never
   needed. Applying the writer first fails (section 5.2).
#. **Link write timing.** The link write of an operation reaches the RAM pins
   one cycle after the queue table changes. A link read takes its address
   straight from the reader or reclaim register, so a read can meet that
   write on one address in one cycle, and sbm_link_ctrl must return the write
   data (section 5.3).
#. **Link write port.** At most one link write reaches a link RAM in a cycle,
   and writer operations take effect one at a time, group A first. The queue
   table decides an operation one cycle before it writes the entry, so an
   operation on a queue that was changed in the cycle before waits one cycle.
   The model applies an operation in the cycle of the entry write, which the
   wait makes equal to the decision. A cell needs at most two operations (a
   link and a commit, or an enqueue and a pending splice), so one operation
   register and one follow-up register per writer suffice. Without the one
   operation a cycle two writes meet (section 5.4).
#. **Link read port.** At most one link read reaches a link RAM in a cycle.
   In the model the reader context of queue q reads in cycles of parity q,
   and sbm_reclaim reads in any cycle that no reader uses.
#. **Cut-through decision.** A frame cuts through when its first cell's
   operation executes with the express flag set, an express class and no open
   frame in the queue in that cycle. A first cell that finds no free slot
   drops the frame, which never opens the queue.
#. **Pending splice.** A stored frame that completes while its queue is open
   is appended to the pending chain (one link write when the chain is not
   empty). When the open frame ends, its last cell is enqueued first and the
   pending chain is spliced by the next operation of the same writer. The
   queue stays open, owned by the ending frame, until that splice, so no new
   cut-through frame can open ahead of the pending frames. An abort writes the
   aborted end and the pending splice in one link entry.
#. **Reclaim chain.** In the model a dropped stored chain is handed to
   sbm_reclaim with one link write onto the reclaim tail, and the reclaim
   walker follows the tail rule of a queue: taking its tail empties its
   chain, and a hand-over onto an empty chain writes no link entry. A reclaim
   that keeps a queue of chain heads and tails instead writes no link entry
   at hand-over and needs no such rule.
#. **Pending dequeue.** The end of a frame keeps the pending dequeue of the
   reader context, which starts that frame next (section 5.1).
#. **Bank claims.** In each cycle the reader claims are decided first (reader
   A wins a tie in even cycles), then writer A, then writer B from the banks
   left. Every claim covers the four pin cycles starting two cycles later. A
   bank is eligible when no claim covers those cycles and, for a writer, when
   its registered first free slot is valid.
#. **Waiting for a bank.** A cell whose free slots all lie in owned banks
   stays in the hash stage and tries again in the next cycle. The cell is
   dropped only when the registered free view shows no free slot at all.
#. **Free view.** The writers see the free bitmap one cycle late. A cell freed
   at the end of cycle t can be chosen in cycle t+2 at the earliest, and the
   bank busy window keeps a stale free bit from being chosen twice.
#. **Free on read.** A cell is freed at the end of the pin cycle of its last
   word. A link write to that cell may reach the RAM in the same cycle, never
   later.
#. **Group reset.** The reset ends all frame records of the group at once:
   stored partial frames go to sbm_reclaim and open cut-through frames are
   aborted. A reader context in discard mode follows the same cell protocol
   (it waits at a held tail and frees only after the event) and only
   suppresses its words.

--------------------
5 Counterexamples
--------------------

Cycle numbers are core cycles from reset, with cycle 0 even. The verifier
runs 4 threads, so a rerun may print another trace of the same fault. Each
case is a bench case.

5.1 Lost pending dequeue
~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model in its first form, where a reader context went
idle with its slot cleared at the end of a frame.

#. One context sends two one-cell stored frames to queue 1.
#. A dequeue starts the reader on frame 1, and a second dequeue fills the
   pending slot.
#. The reader takes the only cell of frame 1 and the frame ends, clearing the
   slot. Frame 2 has been counted out of sch_q_ready and can never be taken.

The fix is rule 11. Bench case: dequeue one queue twice back to back while it
holds two one-cell frames, and check that both leave.

5.2 Writer applied before the reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with the order of rule 4 reversed.

#. Group B commits a one-cell frame in cell 2 to the queue (cycle 5). The
   reader starts on it and looks up cell 2 in cycle 8.
#. Group A commits a one-cell frame in cycle 8. Applied first, it makes cell 0
   the tail.
#. The reader sees cell 2 as an inner cell and reads its link entry, whose
   write reaches the RAM only in cycle 9: the read returns no entry.

The fix is rule 4. Bench case: frames of both groups into one queue, the
second completing in the cycle in which the reader takes the last cell of the
first, swept over offsets of -2 to +2 cycles.

5.3 Link read without forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with the bypass of sbm_link_ctrl removed.

#. Groups B and A each drop a stored frame with err on its last cell.
#. The second hand-over links the reclaim tail (cell 0) to A's chain in
   cycle 12, so its link write is at the RAM pins in cycle 13.
#. The reclaim walker reads the entry of cell 0 in cycle 13 and gets no data.

The same meeting happens to readers that take an inner cell the cycle after
its successor was linked. The fix is the bypass of rule 5. Bench case: back to
back drops of two stored frames, and a reader that catches up with a
cut-through frame. An assertion in sbm_link_ctrl should show the bypass
taken.

5.4 Link write port shared
~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with both writers issuing operations in every
cycle. Writer B opens the queue with a two-cell cut-through frame, and a one-cell
stored frame of group A waits behind it in the pending chain. In cycle 8 the
pending splice of writer B and the commit of a second frame of group A both
need the link write port. The fix is rule 6. Bench case: both groups ending frames into one queue in the same
cycle, checking that both frames leave in full and group A's first.

5.5 Tail taken from its link entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with the reader reading the link entry of the
tail (design review case R3). Group A commits a one-cell frame in cell 0
(cycle 4). The reader takes cell 0 in cycle 8 and reads its link entry, which
no writer has written: the read returns no entry. The fix is the tail last
flag and aborted end in the queue table (rules 1 and 2). Bench case: a queue
holding one frame, and an abort while the reader waits at the tail.

5.6 Held tail freed early
~~~~~~~~~~~~~~~~~~~~~~~~~

Found by both models with the reader freeing the tail of the open frame after
reading it (design review case R2).

#. Group B opens the queue with a cut-through cell in cell 2 (cycle 5).
#. The reader takes cell 2 in cycle 8, holding the tail, and reads it in
   cycles 10 to 13.
#. Cell 2 is freed at the end of cycle 13 while it is still the tail, so it
   is both free and held.

The fix is rule 2. Bench case: a slow cut-through frame caught up by its
reader while other ports fill the buffer to its last cells.

5.7 Stored frame spliced past the open frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model with the pending chain removed (design review case
R1). A context opens queue 0 with a cut-through cell, and the reader takes it
and holds the tail. A stored one-cell frame of another context completes for
queue 0 and is spliced at once, onto the held tail. The fix is rule 9. Bench
case: two ports, one in each group, sending express frames to one queue at
once, with an express mask change in mid-frame.

---------------
6 Seeded faults
---------------

``make model-fault`` builds a copy of a model with one fault seeded through
its FAULT constant. Each copy must fail on the property named in the table
below, or the target fails. The copies are the ones behind sections 5.2
to 5.7.

==============  =====  ==========================================  ===================================
Model           FAULT  Seeded fault                                Fails on
==============  =====  ==========================================  ===================================
sbm_messages    1      held tail freed after reading               every cell has exactly one owner
sbm_messages    2      stored frame spliced while the queue is     splice onto a queue whose tail is
                       open                                        held by its reader
sbm_pipeline    1      link forwarding removed                     link read returned no entry
sbm_pipeline    2      held tail freed after reading               every cell has exactly one owner
sbm_pipeline    3      writer operation applied before readers     link read returned no entry
sbm_pipeline    4      both writers use the link port each cycle   two link writes in one cycle
sbm_pipeline    5      reader takes the tail from its link entry   link read returned no entry
==============  =====  ==========================================  ===================================

Each fault is caught within 400,000 states and 5 s.

-------------------
7 What is left out
-------------------

The message model leaves out the following:

* cycle timing, which is in the pipeline model, and the banks, so the free
  map is a set of 4 cells;
* egress words, the abort word and the discard of output in reset, which do
  not change the cell protocol;
* core reset, configuration and the express mask as a register (a frame's
  express choice is free at its first cell, which covers every mask);
* the port limit as a count (a drop may happen at any cell instead);
* cell indexes beyond modulo 2, so a skip of exactly two cells within a frame
  is not seen by the data check.

The pipeline model also leaves out the following:

* the second queue and reader context, so reader bank ties, the link read
  parity of rule 7 and reads of two queues are not checked;
* a second ingress context per group (preemption inside one writer);
* runs longer than 3 cells a group, including frames of more than 3 cells;
* any hash preference other than the seed-0 form (queue + cell index + group)
  modulo 2, and the gate reservation mask, which change bank choice only;
* dequeues delayed by the scheduler, group and core resets, port limits and
  errors other than on the last cell;
* other arbitrations of the link ports than the schedules of rules 6 and 7
  (sbm_link_ctrl rotates read priority, which the model does not run);
* the register between an accepted dequeue and its reader, and the decision
  cycle of the queue table ahead of the entry write, which only delay what
  the model does;
* reads of fewer than 4 words at a short last cell.

---------
8 Running
---------

``make model`` generates both verifiers with rumur in ``build/model``,
compiles them with ``cc -O2 -mcx16`` and runs them with 4 threads. It fails
when a model reports an error, a deadlock or an unhit cover, or ends without
its success line (for example when its state table runs out of memory).
``make model-fault`` runs the seeded faults of section 6. Neither target is
part of CI.
