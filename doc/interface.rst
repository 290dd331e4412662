.. ============================================================================
.. interface.rst  Ports, registers and stream rules
.. ============================================================================

=====================
KAHAYAN-SBM Interface
=====================

------------
1 Definition
------------

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch and
holds every frame in flight. Ports 0 to 3 form group A and ports 4 to 7 form
group B. Each group delivers its frames on one 32-bit AXI4-Stream from the MAC
row and takes its outgoing frames on another. The block cuts frames into
32-byte cells, links them into 64 queues, one for each destination port and
traffic class, and sends a queue's head frame out on the destination's group
stream when the egress scheduler dequeues it. Express frames can be cut
through. Configuration arrives in-band on port 7.

This document defines the behaviour at the ports and registers. The internal
design is described in the KAHAYAN-SBM Specification.

The following terms are used throughout.

==================  ==========================================================
Term                Meaning
==================  ==========================================================
core cycle          one period of clk_core, 8.695 ns
group cycle         one period of the group clock (clk_pga or clk_pgb)
global port         4 x group + port, with group A = 0 and group B = 1
beat                one transfer of 4 bytes on a stream
cell                32 bytes of one frame (8 beats), the unit of storage
context             {port, express} of one group, 8 in each group
queue               q = 8 x dest + tc, 64 queues
class               a queue is express when bit tc of EXPRESS_MASK is set,
                    otherwise preemptable
NUM_BANKS           parameter of the top module, default 8, 6 to 8 accepted
capacity            128 x NUM_BANKS cells (1,024 with 8 banks)
==================  ==========================================================

-------
2 Ports
-------

The top module is ``kahayan_sbm``. Every output is driven directly by a
flip-flop, and no path runs from an input port to an output port through logic
alone. Inputs are sampled and outputs change on the rising edge of the clock
named for their interface.

2.1 Group ports
~~~~~~~~~~~~~~~

Group A uses the ports below on the west half of the north edge, clocked by
clk_pga. Group B has the same ports with the prefix ``pgb_`` on the east half,
clocked by clk_pgb.

===============  ===  =====  ==================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================
clk_pga          in   1      group A clock, 125 MHz
rst_pga_n        in   1      group A reset, active low, asserted
                             asynchronously
pga_in_tdata     in   32     ingress data, byte 0 of the beat in [7:0]
pga_in_tkeep     in   4      valid bytes of a tlast beat (section 3.1)
pga_in_tlast     in   1      last beat of a frame in its context
pga_in_tvalid    in   1      ingress beat valid
pga_in_tuser     in   11     beat tags (section 3.2)
pga_in_tready    out  1      ingress beat accepted
pga_out_tdata    out  32     egress data, byte 0 of the beat in [7:0]
pga_out_tkeep    out  4      valid bytes, 1111 except on tlast beats
pga_out_tlast    out  1      last beat of a frame in its context
pga_out_tvalid   out  1      egress beat valid
pga_out_tuser    out  4      {abort[3], express[2], port[1:0]} (section 4.2)
pga_out_tready   in   1      egress beat accepted by the MAC row
pga_out_room     in   8      room of each egress context, bit 4 x express +
                             port (section 4.6)
===============  ===  =====  ==================================================

2.2 Scheduler ports
~~~~~~~~~~~~~~~~~~~

The scheduler ports lie on the south edge and are clocked by clk_core.

===============  ===  =====  ==================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================
clk_core         in   1      core clock, 115 MHz (8.695 ns)
rst_core_n       in   1      core reset, active low, asserted asynchronously
sch_gate_open    in   64     gate of queue q open now, bit q
sch_gate_next    in   64     gate of queue q open at the next gate control
                             entry, bit q
sch_deq_valid    in   1      dequeue request
sch_deq_queue    in   6      queue to dequeue from
sch_deq_ready    out  1      dequeue accepted (registered)
sch_q_ready      out  64     queue q holds a frame that can start, bit q
                             (registered)
sch_free_cells   out  11     free cells in the buffer (registered)
===============  ===  =====  ==================================================

2.3 Test ports
~~~~~~~~~~~~~~

The test ports lie on the south edge. They have no effect while scan_mode and
scan_en are low.

===============  ===  =====  ==================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================
clk_scan         in   1      scan shift clock, 25 MHz
scan_en          in   1      shift enable
scan_mode        in   1      test mode, gives every domain clk_scan
scan_in          in   8      chains 0 to 3 clk_core, 4 and 5 clk_pga, 6 and 7
                             clk_pgb
scan_out         out  8      chain outputs, low in the RTL, connected when the
                             chains are stitched
===============  ===  =====  ==================================================

----------------
3 Ingress stream
----------------

3.1 Beats
~~~~~~~~~

A beat is transferred on a rising edge of the group clock at which tvalid and
tready are both high. The MAC row must hold a beat stable until it is taken,
and can leave tvalid low between any two beats except inside a cell of an
express frame. The block holds tready low while the logic of the group is in
reset for any reason (section 7), while a disable of the group is under way
(section 6.4), and from the edge after a completed cell finds no room in the
ingress FIFO, until that cell is written. A cell looks for room in the group
cycle after its last beat is taken, or, when that beat was taken while an
earlier cell waited, in the cycle after that cell is written. A first beat
that ends an open frame with a whole cell already taken (section 3.3) makes an
errored record for that frame, which looks for room in the same way, and a
cell that the same beat completes waits one cycle behind that record. One more
beat can therefore be taken after a cell or a record finds no room. The block
never refuses a beat for any other reason, and beats of dropped frames are
taken and discarded.

tkeep is read only on tlast beats, where it must be 0001, 0011, 0111 or 1111.
Other values are not allowed, and the bench does not drive them.

The beats of a frame are counted in cells of 8 from its first beat, and the
last cell ends with tlast. Every cell of a frame with the express tag must be
sent in consecutive group cycles. tvalid stays high from the first beat of the
cell to its last, and no beat of another context comes between them. Edges at
which tready is low only delay the next beat. Preemptable frames are not bound
by this rule. The latency of section 8 depends on it.

3.2 Beat tags
~~~~~~~~~~~~~

The fields of pga_in_tuser are given below. The fields marked "first beat" are
ignored on other beats, and err is ignored on beats without tlast.

=======  =======  ===========  ================================================
Bits     Field    Read on      Meaning
=======  =======  ===========  ================================================
[10]     first    every beat   beat is the first of a frame
[9]      err      tlast beat   frame is errored and must not be forwarded
[8:6]    tc       first beat   traffic class
[5:3]    dest     first beat   destination global port, 0 to 7
[2]      express  every beat   beat belongs to the express context of the port
[1:0]    port     every beat   ingress port within the group
=======  =======  ===========  ================================================

3.3 Frames and contexts
~~~~~~~~~~~~~~~~~~~~~~~

Each beat belongs to the context {port, express} named by its tags. A frame
starts with a beat that has first set and ends with the next tlast beat of the
same context. Beats of different contexts can interleave at any beat, so an
802.3br preemptable frame continues in its own context around the express
frames of the same port. A frame is at least 1 byte long, and a one-beat frame
has first and tlast on the same beat.

Two cases resynchronize a context after a reset or a fault of the MAC row:

* A beat with first clear, in a context that has no open frame, is taken and
  discarded.
* A beat with first set, in a context that has an open frame, ends the open
  frame as errored (section 3.5) and starts the new frame.

A frame from global port 7 can be a configuration frame (section 6). Every
other frame goes to queue 8 x dest + tc.

3.4 Cut-through and store-and-forward
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The choice is made once, when the first cell of a frame enters the core. The
frame is cut through when all of these hold at that moment:

* the class of its queue is express,
* its express tag is 1,
* its queue has no open cut-through frame.

A cut-through frame opens its queue and can be dequeued as soon as its first
cell is linked. Every other frame is stored and forwarded, and its queue sees
it only after its last cell has been written without error. A later change of
EXPRESS_MASK does not change the choice for a frame already started.

3.5 Drops and aborts
~~~~~~~~~~~~~~~~~~~~

A frame is dropped for the causes listed below. The cell limit is checked
against the number of cells held for the destination port, which counts every
cell allocated to a frame for that port and not yet freed, from the frame's
first cell until the cell has been read or reclaimed.

==============================  ===============================================
Cause                           Checked
==============================  ===============================================
destination port limit          at every cell, dropped when the port already
                                holds PORT_LIMIT cells
no free slot                    at every cell, dropped when no bank has a free
                                slot
err                             on the tlast beat
first set on an open context    on that beat, for the open frame
reset of the ingress group      at the reset, for every partial frame
==============================  ===============================================

The outcome depends on how the frame was being stored:

* A stored frame that is dropped leaves nothing at the egress, and all its
  cells are freed.
* A cut-through frame that is dropped is aborted. The cells already linked
  leave, and the frame ends with a beat carrying tlast and abort, which can
  take the place of the last beat of the last linked cell (section 4.3).
* A frame dropped at its first cell leaves nothing, including a one-cell frame
  with err.
* The remaining beats of a dropped frame are taken and discarded.

A free slot that is only busy for a moment (its bank is being written or read)
does not cause a drop. The cell waits for a bank instead.

Cells are freed while other frames are being admitted, so the exact frame at
which a limit or a full buffer starts to drop depends on timing. The bench
predicts drops exactly only while no cell of the port concerned, or of any port
for a full buffer, is being read or reclaimed. Otherwise it accepts either
outcome for a frame that arrives while the port count, or the free count, is
within 8 cells of the threshold.

---------------
4 Egress stream
---------------

4.1 Beats
~~~~~~~~~

A beat is transferred on a rising edge of the group clock at which tvalid and
tready are both high. Once tvalid is high the block holds the beat stable until
it is taken, except that a reset of the group drops tvalid at once. tvalid can
be low between any two beats, for example while a cut-through frame waits for
its next cell. One pga_out_tready serves every port and class of the group,
and holding it low stops all of them. The MAC row holds back a single context
with its room bit instead (section 4.6).

4.2 Cells, frames and tags
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each egress frame belongs to the egress context (port, express) named by its
tags. The fields of pga_out_tuser are given below.

=======  =======  =============================================================
Bits     Field    Meaning
=======  =======  =============================================================
[3]      abort    frame ends here incomplete, set only on a tlast beat
[2]      express  class of the queue at the dequeue
[1:0]    port     destination port within the group (dest mod 4)
=======  =======  =============================================================

The following rules hold for every egress frame:

* A cell leaves as up to 8 beats in order, and no beat of another cell comes
  between them.
* port and express are constant over a frame.
* Cells of different egress contexts interleave only at cell boundaries.
* Within one egress context, frames leave whole and one after another. Each
  ends with tlast before the next frame of that context begins.
* tkeep is 1111 on every beat except a tlast beat, where it is 0001, 0011,
  0111 or 1111.
* A frame that is not aborted leaves with exactly the bytes it arrived with.

4.3 Aborted frames
~~~~~~~~~~~~~~~~~~

The abort bit marks a frame that the MAC row must discard. The bytes of the
beats before the abort beat are a prefix (possibly empty) of the ingress frame.
The data and tkeep of the abort beat itself are undefined, apart from tkeep
being a legal value. An abort beat ends a frame in two cases:

* a cut-through frame dropped or errored at the ingress (section 3.5),
* an egress frame left open by a reset or a disable (section 7.3), which is
  closed by one beat with tlast, abort and tkeep 0001.

4.4 Order
~~~~~~~~~

The order rules are listed below. Anything they do not fix is free, and the
bench does not check it.

* Frames from one ingress context to one queue leave in arrival order.
* Frames from different ingress contexts to one queue leave in their order of
  entry into the queue. That order is not visible outside, so it is free for
  the bench.
* Frames of one egress context leave in the order of their dequeues.
* Frames of different egress contexts of a group are independent.

4.5 Throughput
~~~~~~~~~~~~~~

The block takes at most 2 cells in and sends at most 2 cells out every 4 core
cycles at saturation, summed over both groups. With full cells, bank conflicts
between the writers and the readers hold it below that, to 1.992 cells in and
1.961 out with 8 banks (KAHAYAN-SBM Specification, section 5.2). At 125 MHz a
group stream carries at most 4 bytes a group cycle, which is line rate for its
4 ports, so saturation is only reached with group clocks faster than nominal
(the saturate run uses 4.0 ns).

4.6 Room
~~~~~~~~

pga_out_room has one bit for each egress context of the group. Bit
4 x express + port belongs to the context (port, express), so bits 3 to 0 are
the preemptable contexts of ports 0 to 3 and bits 7 to 4 their express
contexts. The bits are sampled on clk_pga like the other inputs of the group,
but they pass a synchronizer into the core, so each bit must be driven
directly from a flip-flop of the MAC row.

The MAC row holds a room bit high only while that context can take at least
5 more cells (160 bytes). From an edge at which the bit is low until the next
edge at which it is high, the block sends beats of at most 5 cells of that
context. Cells are counted in 8 beats from the first beat of a frame, as in
section 4.2, and a cell of which some beats were taken before that edge counts
as one of the 5. An abort beat that ends a cut-through frame (section 4.3)
counts as a cell only when it follows a whole cell.

The rules below also hold:

* A low room bit holds back only its own context. The other contexts of the
  group and the other group go on, and a cell already started is always sent
  whole.
* While the express context of a port has a frame in progress and its room
  bit is high, no cell of the preemptable context of that port is started.
  An express frame is in progress from its start (section 5.3) until its
  last cell has been read from the buffer, including the cycles in which
  the block waits for the next cell of a cut-through frame. If the express
  room bit stays high over the whole express frame, no preemptable cell of
  the port leaves between its first and its last cell.
* A room bit can change at any edge. A MAC row that keeps every bit high
  sees the stream of sections 4.1 to 4.5 unchanged.
* The abort beats that close open frames at a reset or a disable (section
  7.3) carry no data and are sent whatever the room bits.
* While the group is in reset the room bits are ignored, and frames for its
  ports are freed without output as section 7.2 states.

A frame dequeued into an idle context starts at once, whatever its room bit,
and frees the pending slot. While a started frame waits for its room bit, the
next frame dequeued for that context occupies the slot until the started frame
has been read, so a further dequeue for that context holds sch_deq_ready low
(section 5.2).

------------------
5 Scheduler side
------------------

5.1 Queue status
~~~~~~~~~~~~~~~~

sch_q_ready[q] is high when queue q holds a frame that can start, the
pending slot of its egress context is free, and no earlier frame of q waits
or is being read in the other context of its port (section 5.3). A frame
can start when it is complete at the head of the queue, or when it is an open
cut-through frame with at least one cell linked. A dequeue accepted in cycle t
is already counted in sch_q_ready of cycle t+1, both in the frames of its
queue and in the slot of its egress context.

sch_free_cells counts the free cells of the buffer. It reads 128 x NUM_BANKS
(1,024 with 8 banks) after a core reset and again once every frame has left
and every dropped frame has been reclaimed.

sch_gate_open and sch_gate_next only steer the choice of banks for new cells.
They change neither what leaves nor the order within an egress context, but
the bank choice can change when beats leave.

5.2 Dequeue
~~~~~~~~~~~

A dequeue is accepted in a core cycle in which sch_deq_valid and sch_deq_ready
are both high. sch_deq_valid and sch_deq_queue need not be held while
sch_deq_ready is low, and a request is taken only in a cycle in which
sch_deq_ready is high. A dequeue names the queue in sch_deq_queue and takes
the head frame of that queue. The frame goes to the reader of the
destination's group, into the one-entry pending slot of its egress context
(dest mod 4, class of the queue at the dequeue). The class is taken from the
value that EXPRESS_MASK held in the cycle before the dequeue. The following
rules apply:

* A dequeue accepted in a cycle in which sch_q_ready[q] is low is ignored.
* A dequeue accepted while the destination group is in reset is served, and
  its frame is freed without output.
* sch_deq_ready is registered. It falls only while an accepted dequeue waits
  for an occupied pending slot of its egress context, so at most one accepted
  dequeue waits at a time. An ignored dequeue waits for an occupied slot in
  the same way, and is dropped when the slot frees.
* A scheduler that dequeues only queues whose sch_q_ready is high never meets
  an occupied slot, and sch_deq_ready then stays high outside a core reset.
* sch_deq_ready is low while the core is in reset.

5.3 Pending slots
~~~~~~~~~~~~~~~~~

Each of the 16 egress contexts has one pending slot. A dequeue that is served
occupies the slot of its context from the cycle after it is accepted. The
reader frees the slot when it starts the frame, which happens once the
previous frame of the context has been read from the buffer, whatever the
room bit. A frame is therefore started before its first beat leaves, and a low
room bit holds the slot only behind a started frame (section 4.6). A started
frame is being read until its last cell has been read from the buffer, which
happens before its last beat leaves.

sch_q_ready[q] is low in cycle t+1 when one of the following holds in cycle t.
Here the own context of q is the one that a dequeue of q would take in cycle
t+1, and its other context is the other class of the same port.

* a dequeue for the own context is served,
* a dequeue of q is served,
* the slot of the own context is occupied,
* the slot of the other context holds a dequeue of q,
* the other context is reading a frame of q.

The last two conditions arise only after an EXPRESS_MASK write. They keep a
later dequeue of q from starting ahead of an earlier one in the other
context, so the frames of a queue start in the order of their dequeues and
each leaves with the class of its own dequeue.

With an unchanged mask, sch_q_ready thus follows the slot of the own context
one cycle late, and rises at the earliest in the cycle after the first cycle
in which the slot is free. After a dequeue
into a context that has no frame, the queues of that context are low for at
least the next 3 cycles, so one context takes at most one dequeue every 4 core
cycles. The table below gives the cases that a testbench must allow for.

==================================  ==========================================
Case                                sch_q_ready of the context's queues
==================================  ==========================================
every frame dequeued for the        follows section 5.1 alone
context has begun to leave
a frame dequeued for the context    low from the cycle after the dequeue until
has not begun to leave              at least the cycle after the slot frees
EXPRESS_MASK written                each queue follows the slot of its new
                                    context from the cycle in which dequeues
                                    take the new class, and stays low while a
                                    dequeue of it waits in the slot of its old
                                    context or a frame of it is read there
frame freed without output in a     the slot frees when the reader discards
group reset                         the frame, which can be after the release
                                    behind the previous frame of the context
                                    and is not shown at the ports
==================================  ==========================================

A low room bit therefore holds back the queues of its own context once a
frame waits in the slot behind a started frame, and after an EXPRESS_MASK
write also a queue whose earlier frame that context still holds. The other
contexts of the group and the other group go on, and a scheduler that follows
sch_q_ready keeps sch_deq_ready high.

----------------
6 Configuration
----------------

6.1 Configuration frames
~~~~~~~~~~~~~~~~~~~~~~~~

A frame that arrives on global port 7 (group B, port 3), in either context,
with EtherType 0x88B5 in bytes 12 and 13 (byte 12 = 0x88), is a configuration
frame. A frame from port 7 shorter than 14 bytes is an ordinary frame. The
dest, tc and err tags of a configuration frame are ignored, it never counts
against a cell limit, and it is never stored or forwarded. Its first cell
holds up to three writes in the layout below. The rest of the frame is
discarded.

=============  ===========================================================
Bytes          Content
=============  ===========================================================
0 to 11        addresses of the frame, ignored
12 to 13       EtherType 0x88B5
14 to 19       write 0: address (2 bytes), data (4 bytes)
20 to 25       write 1: address (2 bytes), data (4 bytes)
26 to 31       write 2: address (2 bytes), data (4 bytes)
=============  ===========================================================

Address and data are big endian. Address 0x0000 is no write, and unknown
addresses are ignored. A write is performed only if all its 6 bytes lie within
the frame. Data bits above the width of a register are ignored. The writes are
performed in the order 0, 1, 2, so that the last write to an address wins.

6.2 Registers
~~~~~~~~~~~~~

The registers are listed below. They cannot be read back, and their effect is
seen only through the traffic.

================  ======  ======  ======  =====================================
Name              Addr    Bits    Reset   Function
================  ======  ======  ======  =====================================
GROUP_ENABLE      0x0001  [1:0]   11      bit 0 enables group A and bit 1
                                          group B (clearing bit 1 is ignored)
EXPRESS_MASK      0x0002  [7:0]   0x80    bit tc set makes class tc express
HASH_SEED         0x0003  [15:0]  0x0000  seed of the bank hash, performance
                                          only
PORT_LIMIT p      0x0010  [10:0]  1024    cells destination port p may hold,
                  + p                     p = 0 to 7
================  ======  ======  ======  =====================================

6.3 Timing of writes
~~~~~~~~~~~~~~~~~~~~

A configuration frame takes effect when its first cell enters the core. Its
writes apply before the next cell of either group is taken, and every cell
taken after it sees the new values. The bench cannot see when cells enter the
core, and judges a frame of either group as follows while at least 64 cells
are free and group B is not waiting for a reclaim (section 7.2):

* with the new values if its first beat arrives 64 core cycles or more after
  the last beat of the configuration frame,
* with the old values if its last beat arrived 64 core cycles or more before
  the first beat of the configuration frame,
* with either in between.

Otherwise the time at which the writes take effect is free.

A PORT_LIMIT below the current count of a port drops new cells for that port
until the count falls. A PORT_LIMIT of 0 drops every frame for the port.

6.4 Disabling group A
~~~~~~~~~~~~~~~~~~~~~

Clearing bit 0 of GROUP_ENABLE first passes the disable through clk_pga. Group
A drops pga_in_tready, closes every open egress frame with an abort beat
(section 4.3), and then enters reset (section 7.2). If this has not happened
within 64 core cycles, because clk_pga is stopped or the MAC row holds
pga_out_tready low, the reset is asserted anyway, and an abort beat not yet
sent goes out as the first beat of its context after the group leaves reset
(section 7.3). Setting bit 0 again releases the reset through the group's own
synchronizer. A disable, once started, always completes, and the group is
reset for at least 16 core cycles even if bit 0 is set again first.

----------------------
7 Resets and clocks
----------------------

7.1 Clocks
~~~~~~~~~~

The clocks are listed below. The three functional clocks are asynchronous to
each other.

=========  ========  ==========================================================
Clock      Period    Source
=========  ========  ==========================================================
clk_core   8.695 ns  chip clock generator, 115 MHz
clk_pga    8.0 ns    group A PHY side, 125 MHz, can stop at any phase
clk_pgb    8.0 ns    group B PHY side, 125 MHz, can stop at any phase
clk_scan   40.0 ns   tester, shift only
=========  ========  ==========================================================

The function holds for any group clock period from 4.0 ns to 40 ns. Timing is
signed off at 8.0 ns, and a period above 139 ns looks stopped.

A group clock can stop at any phase without warning and restart after any
interval while the core and the other group carry traffic. The clock sources
stop and restart without runt pulses.

7.2 Resets
~~~~~~~~~~

Each of rst_core_n, rst_pga_n and rst_pgb_n is active low, asserted
asynchronously and released through a two-flop synchronizer of its own domain.
A group is also put into reset by its GROUP_ENABLE bit and by a stopped clock.
The core clears a group for at least 16 core cycles after its pin, its enable
or a stopped clock resets it, also when the clock restarts or the pin is
released sooner. A core reset is not a reset of the groups.
The minimum lengths are given below. They are 16 cycles of every running
clock that the reset must clear, which is 139 ns at nominal frequencies, so
150 ns covers every case.

===============  ==============================================================
Reset            Minimum assertion
===============  ==============================================================
rst_core_n       16 core cycles and 16 cycles of each running group clock
rst_pga_n        16 group A cycles and 16 core cycles
rst_pgb_n        16 group B cycles and 16 core cycles
===============  ==============================================================

A group reset (from its pin, its enable or a stopped clock) has these effects:

* The group's in_tready and out_tvalid are low until after the release.
* Cells in its ingress FIFO are discarded, except a cell that the core takes
  within 3 core cycles of the assertion of rst_pga_n or rst_pgb_n, which is
  stored as usual. Its partial ingress frames are reclaimed if stored, or
  aborted if cut through, and the abort beat appears at the destination port,
  which can be in either group.
* Frames in its egress FIFO, frames that its egress contexts are sending and
  frames waiting in their pending slots are freed without further output. A
  frame that waits in a pending slot during the reset is freed even when its
  context reaches it only after the release. Frames dequeued for its ports
  while it is in reset are freed without output. The reader walks the chains
  of these frames once the group is cleared and each frame has ended in the
  buffer, at one cell every 7 core cycles or faster over all its contexts.
  A pending slot frees, and sch_q_ready can rise, within 8 core cycles of
  the end of the walk of the frame that held it.
* Frames still queued for its ports stay queued, and sch_q_ready does not
  change for them.
* The core takes no cell from the group until its partial frames have been
  reclaimed. in_tready can rise before that, and falls again as section 3.1
  states, once a completed cell finds the FIFO full. Reclaim frees one cell
  every 4 core cycles, and every 7 at most while the readers use the link
  RAM, so the first cell after the release waits up to 7 core cycles for each
  cell that the group's partial frames held. Chains of frames that either
  group dropped in the meantime are walked first and add 7 core cycles a
  cell.
* The core and the other group lose and reorder nothing.

A core reset has these effects:

* Every queue is empty, every cell is free and the registers return to their
  reset values. sch_deq_ready and sch_q_ready are low and sch_free_cells reads
  128 x NUM_BANKS.
* Each group that is not itself in reset holds in_tready low, discards its
  FIFO contents and its partial ingress frames, and closes each open egress
  frame with one abort beat. A cell cut by the reset ends there, and the abort
  beats of the open frames follow in any order. tvalid then stays low until
  the core reset ends. An abort beat that the MAC row has not taken is held
  past the end of the reset.

7.3 Open egress frames
~~~~~~~~~~~~~~~~~~~~~~

An egress frame left open by a reset is closed as listed below, so that the
MAC row never joins it to the next frame of the same context.

================================  =============================================
Cause                             Closing
================================  =============================================
core reset                        abort beat during the core reset
GROUP_ENABLE bit cleared          abort beat before the group reset asserts,
                                  or after it leaves reset if the disable
                                  timed out
group clock stopped               abort beat as the first beat of the context
                                  after the group leaves reset
rst_pga_n or rst_pgb_n            none, the MAC row side of the group is reset
                                  with it
================================  =============================================

7.4 Group clock stop
~~~~~~~~~~~~~~~~~~~~

A group whose clock stops is held in reset (section 7.2) until its clock is
seen running again, and the reset is released through the group's own
synchronizer. A stop shorter than 15 core cycles is a pause and has no effect
on traffic. One longer than 18 core cycles is a stop, and one in between can be
either. The group enters reset up to 20 core cycles after the clock's last
edge, which can be after the clock has restarted. Beats sent after the restart
are then followed, after the release, by the closing abort beat of section
7.3. A stopped group never blocks the other group or the core.

The detection samples a 3-bit Gray counter that advances on every group clock
edge. The counter passes a two-flop synchronizer into the core, and the clock
is taken as stopped after 16 core cycles without a change. Besides a period
above 139 ns (section 7.1), only a group clock period of 1.1 ns or less can
look stopped.

7.5 After a reset
~~~~~~~~~~~~~~~~~

After any reset ends, a transfer on any port may come in the first cycle after
the release. It is either refused (ready low) or taken correctly. On the
ingress, every context starts with no open frame, so the first frame of each
context must carry first on its first beat. Around a group reset, a frame
dequeued for that group's ports within 4 core cycles of the assertion, or
within 4 group cycles and 4 core cycles of the release, can either leave whole
or leave nothing. Frames dequeued later than that after the release leave
whole.

7.6 Scan mode
~~~~~~~~~~~~~

With scan_mode high, every domain runs on clk_scan and the reset synchronizers
are bypassed, so that each domain follows its reset pin directly. scan_en high
shifts the chains. Both must be low in functional operation.

---------
8 Latency
---------

The latency of a frame is counted from the rising group clock edge at which
its first beat is taken on the ingress to the rising group clock edge at which
its first beat is taken on the egress, in core cycles (time divided by
8.695 ns). It is at most 30 core cycles (260.9 ns) for a frame under these
conditions:

* the frame is cut through (express tag 1, express class, queue not open),
* the block is otherwise idle,
* the scheduler dequeues in the first core cycle in which sch_q_ready[q] is
  high, so that the dequeue is accepted at the end of that cycle,
* the MAC row holds out_tready and the room bit of the context high.

The bound relies on the cell rule of section 3.1, under which the 8 beats of
the first cell arrive in consecutive group cycles.

----------------------------
9 Contention and ordering
----------------------------

The table below gives the outcome wherever two requests can meet on one
address or resource. For the cases not seen at the ports, the bench checks
only that no frame is lost, duplicated or corrupted.

====================================  =====  ==========================================
Requests                              Seen   Outcome
====================================  =====  ==========================================
two writers, one bank                 no     The mapper picks group A's bank first and
                                             group B's from the remaining banks, so two
                                             writers never share a bank.
reader and writer, one bank           no     Readers announce their bank two cycles
                                             ahead and take priority, and writers
                                             choose only unannounced banks.
two readers, one bank                 no     Reader A wins on even core cycles and
                                             reader B on odd ones, and the loser serves
                                             another context.
two writers, one queue                yes    One cut-through frame is open in a queue
                                             at a time. A frame that completes while
                                             the queue is open joins the pending chain,
                                             which is spliced when the open frame ends
                                             or is aborted. Frames that complete in the
                                             same core cycle enter group A first. The
                                             order between ingress contexts is free for
                                             the bench.
express frame, open queue             yes    A frame that would be cut through finds
                                             its queue open and is stored and
                                             forwarded.
reader and writer, one link entry     no     The link RAM does not resolve a read and a
                                             write of one address in one cycle, and the
                                             link controller returns the write data.
enqueue onto a queue being emptied    no     The queue becomes empty in that cycle, and
                                             the enqueue loads the head and writes no
                                             link entry.
reader at the tail of an open frame   yes    The reader waits for the next cell, and
                                             ends the frame with tlast, or with tlast
                                             and abort, when the frame ends or is
                                             aborted.
two groups, last free slot            yes    Group A takes it first, and group B's cell
                                             is dropped if no slot remains. Which frame
                                             is dropped is free for the bench.
dequeue, queue not ready              yes    Accepted and ignored.
dequeue, group in reset               yes    Accepted, and the frame is freed without
                                             output.
dequeues, one egress context          yes    One frame is sent and the next waits in
                                             the pending slot. A further dequeue for
                                             that context waits with sch_deq_ready low.
dequeue and enqueue, one queue        yes    The dequeue sees the state shown by
                                             sch_q_ready in that cycle. A frame that
                                             becomes ready is seen from the next cycle.
express and preemptable context of    yes    No preemptable cell starts while the
one port, both with room                     express context has a frame in progress
                                             and room. A context without room holds
                                             back only itself.
configuration write, cells in flight  yes    The writes take effect before the next
                                             cell of either group is taken.
EXPRESS_MASK change mid-frame         yes    Cut-through is decided once, at a frame's
                                             first cell. The egress class is taken at
                                             the dequeue.
EXPRESS_MASK change, frames of one    yes    sch_q_ready of the queue stays low until
queue in both contexts of a port             its earlier frame has been read in the
                                             other context, so its frames leave in
                                             the order of their dequeues, each with
                                             the class of its own dequeue.
PORT_LIMIT change mid-frame           yes    The new limit is checked at the frame's
                                             next cell.
first set on an open context          yes    The open frame ends as errored and the new
                                             frame starts.
group reset, open cut-through frame   yes    The frame is aborted, and its abort beat
                                             leaves at its destination port, which can
                                             be in the other group.
====================================  =====  ==========================================
