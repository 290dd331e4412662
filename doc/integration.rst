.. ============================================================================
.. integration.rst  Notes for the chip top-level owner
.. ============================================================================

=======================================
KAHAYAN-SBM Integration Notes
=======================================

-----------
1 The block
-----------

KAHAYAN-SBM is a flat hard block of about 4.0 mm x 1.0 mm in IHP SG13G2, with
the top module ``kahayan_sbm``. It holds every frame in flight of the
eight-port switch. The MAC row abuts its north edge and the egress scheduler
its south edge. The behaviour at the ports is defined in the KAHAYAN-SBM
Interface, and the sizes and budgets are derived in the KAHAYAN-SBM
Specification.

The block routes on Metal1 to Metal5 and TopMetal1. TopMetal2 is left to the
chip, both for signals and for the power grid.

----------------
2 Pins and edges
----------------

The pins are grouped by edge as listed below. The south pins face the
channels of SRAM row S, numbered 0 to 5 from the west (KAHAYAN-SBM Physical
Design, section 1.4), so that no signal pin lies below a macro. Layers and
exact positions are given in the abstract LEF.

=================  =====  =====================================================
Edge               Pins   Ports
=================  =====  =====================================================
north, west half   103    clk_pga, rst_pga_n, the ``pga_`` streams and
                          pga_out_room
north, east half   103    clk_pgb, rst_pgb_n, the ``pgb_`` streams and
                          pgb_out_room
south, centre      1      clk_core, below link RAM 1
south, channel 3   23     rst_core_n, clk_scan, scan_en, scan_mode,
                          sch_deq_valid, sch_deq_queue, sch_deq_ready,
                          sch_free_cells
south, channel 4   128    sch_gate_open, sch_gate_next
south, channel 5   72     sch_q_ready, scan_in and scan_out of chains 2, 3,
                          6 and 7
south, channel 0   8      scan_in and scan_out of chains 0, 1, 4 and 5
=================  =====  =====================================================

Every output is driven directly by a flip-flop, and every input goes to a
register near its pin. The block takes its share of each boundary path as
given below, and the chip must deliver the rest.

==================  ==========  =======================================================
Interface           Clock       Budget outside the block
==================  ==========  =======================================================
group inputs        own group   valid 3.2 ns after the clock edge at the pin
group outputs       own group   required 3.2 ns before the next clock edge at the pin
scheduler inputs    clk_core    valid 4.3 ns after the clock edge at the pin
scheduler outputs   clk_core    required 4.3 ns before the next clock edge at the pin
every port, shift   clk_scan    10 ns in and 10 ns out of the 40 ns period
==================  ==========  =======================================================

The budgets assume a driver of sg13g2_buf_4 strength and a load of 10 fF at
every port.

--------
3 Clocks
--------

The clocks and their sources are listed below. The three functional clocks are
asynchronous to each other, and the block needs no phase relation between
them.

=========  ========  ========================  ======================================
Clock      Period    Source                    Insertion delay inside the block
=========  ========  ========================  ======================================
clk_core   8.695 ns  chip clock generator      at most 3.0 ns, skew at most 0.6 ns
clk_pga    8.0 ns    group A PHY side          at most 2.7 ns, skew at most 0.5 ns
clk_pgb    8.0 ns    group B PHY side          at most 2.7 ns, skew at most 0.5 ns
clk_scan   40.0 ns   tester, shift only        not balanced against the others
=========  ========  ========================  ======================================

The group clock must be the clock with which the MAC row launches and samples
the group's streams, and it reaches the block's pin with the same phase as at
the MAC row's registers. The chip balances the MAC row's clock tree against
the insertion delay of the block, which the Liberty model gives.

The mean insertion delay at the registers of the last routed layout is given
below, as make handoff measured it on run 037's layout, one corner a session.
The views of a later release replace these figures.

=========  ======  ========  ========
Clock      Mode    Slow      Fast
=========  ======  ========  ========
clk_core   func    2.371 ns  1.118 ns
clk_pga    func    1.853 ns  0.821 ns
clk_pgb    func    1.832 ns  0.795 ns
clk_scan   shift   3.916 ns  1.743 ns
=========  ======  ========  ========

A group clock may stop at any phase, for example on link loss or when the
group is disabled, and restart after any interval. Its source must stop and
restart without runt pulses. A stop shorter than 15 core cycles is a pause and
has no effect on traffic. One longer than 18 core cycles is a stop, and the
block then holds that group in reset until the clock returns. A stop in
between can be either. The group enters reset up to 20 core cycles after the
clock's last edge, which can be after the clock has restarted. Beats sent
after the restart are then followed, after the release, by a closing abort
beat (KAHAYAN-SBM Interface, section 7.3).

---------------------
4 Reset sequencing
---------------------

The resets rst_core_n, rst_pga_n and rst_pgb_n are active low and can be
asserted asynchronously in any order and at any time. Each is released inside
the block through a synchronizer of its own domain, so the chip needs no
release timing. Every assertion must last at least 16 cycles of each running
clock that it clears, and 150 ns covers this at the nominal frequencies.

At power-up all three resets are asserted together, and clk_core must run
for at least 16 cycles before rst_core_n is released. The resets can be
released in any order. A group whose clock is not yet running is held
in reset by the block until its clock is seen. After rst_core_n is released,
the configuration is at its defaults, with both groups enabled.

The chip reset controller can reset one group alone, for example after a link
loss, while the core and the other group carry traffic. rst_pga_n and
rst_pgb_n must also reset the MAC row's side of their group's streams, because
the block sends no closing beat for an egress frame left open by that reset.
A core reset alone is also allowed, and the block then closes every open
egress frame with an abort beat.

In scan mode the reset synchronizers are bypassed and each domain follows its
reset pin. The three resets must then be held high while the chains shift.

----------------------------
5 Obligations of the MAC row
----------------------------

The MAC row must meet the points below.

* Every frame carries first on its first beat, together with its dest and tc.
  err is set on the tlast beat of a frame that must not be forwarded.
* Beats are tagged with the port and with the express flag of their 802.3br
  context, and tlast marks the end of the whole frame, not of a fragment.
* tkeep on a tlast beat is 0001, 0011, 0111 or 1111.
* Every cell of an express frame (8 beats, or up to tlast) is sent in
  consecutive cycles of the group clock, as the KAHAYAN-SBM Interface
  (section 3.1) requires. A gigabit port delivers a cell in 256 ns, one byte
  a group cycle, and the MAC row sends the cell once it is complete. A
  complete cell can wait while the other ports' cells hold the stream, and
  the bytes of the next cell keep arriving meanwhile, so the buffer of each
  port's express context holds 32 bytes plus one byte for each group cycle
  that a complete cell can wait: 56 bytes when all four ports of a group
  complete a cell in the same cycle, and one more byte for each cycle that
  pga_in_tready is low. The 30-cycle latency of
  cut-through frames is counted from the first beat on the stream and holds
  only under this rule.
* The egress stream is demultiplexed by (port, express) from pga_out_tuser.
  Cells of different contexts interleave at cell boundaries, and tlast ends a
  frame of one context only.
* A tlast beat with abort set ends a frame that must be discarded. The data of
  that beat is undefined. A frame already being sent on the line must be ended
  as invalid, for example with a bad FCS.
* pga_out_tvalid can be low between any two beats, including inside a
  cut-through frame, so the MAC row buffers enough of each express frame to
  avoid underrun.
* One pga_out_tready serves every context of the group, and holding it low
  stops all of them. A context that cannot take more cells, for example a
  preemptable context suspended by 802.3br, is held back with its bit of
  pga_out_room (bit 4 x express + port) instead.
* A room bit is driven directly from a flip-flop on the group clock, because
  it passes a synchronizer in the core. It is high only while the context can
  take at least 5 more cells (160 bytes). After the bit falls the block sends
  at most 5 more cells of that context, so each context of each port needs a
  buffer of at least 5 cells. A MAC row that cannot yet follow the rule can
  tie every bit high, and the stream is then the same as without the bits.
* A frame dequeued into an idle context starts at once, whatever its room
  bit, and frees the pending slot. While a started frame waits for its room
  bit, the next frame dequeued for that context occupies the slot until the
  started frame has been read, and sch_q_ready of the context's queues stays
  low meanwhile (section 6).

Configuration frames enter on global port 7 (group B, port 3). The MAC row or
the management path behind that port must make sure that only trusted sources
can send them.

------------------------------
6 Obligations of the scheduler
------------------------------

The scheduler on the south edge must meet the points below.

* A dequeue names only a queue whose sch_q_ready bit is high in that cycle.
  sch_q_ready is low while the pending slot of the queue's egress context
  (dest mod 4, class) is occupied, so such a dequeue never waits, and
  sch_deq_ready stays high outside a core reset. A started frame that waits
  for its room bit then holds back only the queues of its own context, and
  after an EXPRESS_MASK write also a queue whose earlier frame that context
  still holds.
* A dequeue of a queue whose bit is low is ignored. If the slot of its context
  is occupied it also waits with sch_deq_ready low, which stops the dequeues
  of both groups until the slot frees. Behind a started frame that waits for
  its room bit, the slot frees only once that frame has been read (section 5).
* sch_q_ready and sch_deq_ready are registered and already count a dequeue
  accepted in the previous cycle, so the scheduler needs no state of its own
  for queues or slots. After a dequeue into an idle context the queues of that
  context stay low for at least 3 cycles.

---------------
7 Scan and test
---------------

The block has full scan with 8 chains that never cross a clock domain. The
chains are listed below.

=========  ============  ===========================================
Chains     Domain        Pins
=========  ============  ===========================================
0 to 3     clk_core      scan_in[3:0], scan_out[3:0]
4 and 5    clk_pga       scan_in[5:4], scan_out[5:4]
6 and 7    clk_pgb       scan_in[7:6], scan_out[7:6]
=========  ============  ===========================================

The modes are set by the test pins as listed below.

=========  =======  ===========================================================
scan_mode  scan_en  Mode
=========  =======  ===========================================================
0          0        functional
1          1        shift, every domain on clk_scan at 25 MHz
1          0        capture on clk_scan, not separately constrained
=========  =======  ===========================================================

The block is signed off in the functional and shift modes. The SRAM BIST
inputs are tied off inside the block and no memory test port is brought out.

----------------
8 Hand-off views
----------------

The views of the block are built by ``make handoff`` into build/handoff/ from
the final layout that ``make signoff`` signs off, which is the base variant
unless SIGNOFF_VARIANT names another. The target fails unless sign-off has
run on exactly that layout, because the sign-off report records a hash of the
final database and GDS that it read, and both must match. The SPEF files and
the netlists are the sign-off run's own. The README states whether the layout
is signed off. The views are listed below.

================================  =================================================  ===========  ==================
File                              Content                                            Mode         Corner
================================  =================================================  ===========  ==================
kahayan_sbm.gds                   full layout, Metal1 to TopMetal1, pin labels       any          any
kahayan_sbm.lef                   abstract: outline, pins, obstructions              any          any
kahayan_sbm.v                     routed netlist without supply pins                 any          any
kahayan_sbm.pg.v                  routed netlist with VDD and VSS                    any          any
kahayan_sbm_CORNER.spef           extracted parasitics of sign-off                   any          slow, typ, fast
kahayan_sbm_MODE_CORNER.lib       timing model                                       func, shift  slow, fast
kahayan_sbm_MODE.sdc              clocks, insertion delays, port budgets             func, shift  slow and fast
================================  =================================================  ===========  ==================

CORNER is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C, and MODE is func
or shift. ``make check-handoff`` fails unless every view exists, is not
empty and names every port of the module header of kahayan_sbm.v, and unless
the LEF has no shape on TopMetal2 or TopVia2. ``make check-handoff-bad``
runs the same check on copies of the views with one pin taken out of the LEF
and of one Liberty model and a TopMetal2 obstruction added to the LEF, and
passes only when the check reports all three.

8.1 Abstract LEF
================

The abstract is written by OpenROAD's ``write_abstract_lef
-bloat_occupied_layers``. Signal pins are on Metal2 at the north and south
edges, and the VDD and VSS pins are the TopMetal1 stripes of the grid. Each
layer that holds a shape of the block is obstructed over the whole core
width, so Metal1 to Metal5 and TopMetal1 are obstructed. TopMetal2 holds
no shape of the block, so the abstract has neither a pin nor an obstruction
on it, and the chip grid joins the supply pins from TopMetal2 through
TopVia2.

8.2 Liberty models
==================

Each model is written by ``write_timing_model`` in an OpenROAD session of its
own, with only that corner's Liberty and SPEF loaded. With several corners
loaded, a fast model takes the slow corner's clock to output and hides hold
misses at the chip. The models are written from the mode's own constraints
without set_driving_cell, because the writer adds the driver's delay to every
arc, clock pins included. The 5% derates of the constraints are applied, so
the arcs already hold the block's OCV. The libraries read at each corner are
listed below.

===============  ==============================  ==============================
Corner           Standard cells                  SRAM macros
===============  ==============================  ==============================
slow_1p08V_125C  sg13g2_stdcell_slow_1p08V_125C  slow_1p08V_125C
fast_1p32V_m40C  sg13g2_stdcell_fast_1p32V_m40C  fast_1p32V_m55C
===============  ==============================  ==============================

Each clock pin carries min_clock_tree_path and max_clock_tree_path arcs,
which give the chip's tree builder the insertion delay of the block. The
setup and hold arcs of the inputs and the clock to output arcs count from the
clock pin and include that delay. For example, pga_in_tlast has a hold time
of 1.20 ns in the func model at the slow corner. In the func models scan_mode,
scan_en, scan_in and clk_scan have no arcs, since case analysis holds them.

8.3 SDC
=======

The SDC of each mode is generated by ``flow/scripts/handoff_sdc.tcl`` from the
mode's constraints and the model sessions, and states so in its header. It
holds the block's clocks with their uncertainties, the insertion delay of
each clock at each corner as set_clock_latency, the mode's case analysis, the
driver and load of the ports, the port budgets by clock and the exceptions
on the reset and scan ports. Every port is named. The crossing exceptions
inside the block are not part of it; flat timing across the hierarchy takes
them from the block's own constraints.

The insertion delay is the mean clock arrival at the block's registers,
measured from the clock pin on the routed layout with propagated clocks,
one corner a session, with the SRAM clock pins left out. The port budgets
count from that arrival, as they do at sign-off, so a timer with ideal clocks
puts the budget edge at the registers. A timer ignores set_clock_latency on a
propagated clock. A session sets kahayan_sbm_corner to the corner name
before it reads the file, or the file takes sign-off's SIGNOFF_CORNER, and
without either it stops with an error. The delays measured on run 037's
layout are listed below.

==========  =====  ===============  ===============
Clock       Mode   Slow ns          Fast ns
==========  =====  ===============  ===============
clk_core    func   2.371            1.118
clk_pga     func   1.853            0.821
clk_pgb     func   1.832            0.795
clk_scan    shift  3.916            1.743
==========  =====  ===============  ===============

---------
9 Power
---------

The supply pins of the block are on TopMetal1. The chip grid reaches them from
TopMetal2 and must keep 5 um between TopMetal2 lines that are wider than 5 um
and run side by side for more than 50 um (rule TM2.bR of the kit), in straps
and rings as well.

The block meets a static IR drop of 3% on each rail, measured from its own
supply pins. In a hierarchy the drops of the levels add, so the chip grid must
keep its own drop to the block's pins within the chip's total limit less the
3% taken by the block.
