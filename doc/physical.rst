.. ============================================================================
.. physical.rst  Floorplan, clocks, power grid and scan of the block
.. ============================================================================

=============================
KAHAYAN-SBM Physical Design
=============================

-----------
1 Floorplan
-----------

KAHAYAN-SBM is built flat in IHP SG13G2 with ORFS. The core is four times as
long as it is high and holds five bands from north to south: the group band,
SRAM row N, the spine, SRAM row S and the south band. The MAC row abuts the
north edge and the egress scheduler the south edge, so data enters and leaves
the group band from the north and the core logic in the spine reaches both
bank rows through their pin edges.

1.1 Core size
=============

Starting utilization is the standard cell area over the core area less the
macro area, and the specification sets it to 52%. The figures below come from
the trial synthesis of the full RTL, with every flip-flop counted as its scan
twin (63.5 um2 against 49.0 um2).

=================================  ==============  ======================
Item                               Value           Source
=================================  ==============  ======================
Standard cells after synthesis     1.379 mm2       flow synthesis, no buffers
Scan registers                     17,205          +14.5 um2 each, 0.250 mm2
Standard cells at the floorplan    1.629 mm2       before tie cells
Free area at 52%                   3.133 mm2       1.629 / 0.52
Macros                             1.378 mm2       8 x 784.48 x 191.34 + 2 x 402.61 x 219.77
Core area                          4.510 mm2       free area plus macros
Core height                        1,062.18 um     sqrt(4.510 / 4), 281 rows of 3.78 um
Core width                         4,248.96 um     4 x height, 8,852 sites of 0.48 um
=================================  ==============  ======================

The floorplan database then reads 1.656 mm2 of cells, the tie cells
included, over 3.135 mm2 of free area, or 52.8%.

1.2 Bands
=========

Each band is sized from the logic that belongs in it, with the buffers that
placement adds for the kit's fanout limit of 8 counted in (about 13% of the
area). The group band and the channels of row N hold both groups' packers,
FIFOs, unpackers and group control. The spine, the channels of row S and the
south band hold the rest of the core. The bands are listed below with their
free area, so that each reaches the same density as the whole block.

============  ==========  ==============================================  ==============
Band          Height um   Contents                                        Free area mm2
============  ==========  ==============================================  ==============
North         352.98      group A west, group B east                      1.488
Row N         191.34      banks 0-1, link RAM 0, banks 2-3 (R0)           0.136
Spine         296.28      bank ports, writers, mapper, free maps, link    1.259
                          control, queue table, readers, configuration
Row S         191.34      banks 4-5, link RAM 1, banks 6-7 (MX)           0.136
South         30.24       scheduler port registers, clock root, reset     0.117
                          synchronizer
============  ==========  ==============================================  ==============

The group side takes 0.966 mm2 once placed and gets 1.624 mm2, and the core
side takes 0.899 mm2 and gets 1.512 mm2, so both sit at 59.5% after
placement. A channel is (4,248.96 - 4 x 784.48 - 402.61) / 6 = 118.07 um
wide, at each end and between the macros of a row.

1.3 Macros
==========

The ten SRAMs are placed by ``flow/scripts/floorplan.tcl``, which finds them
by master and takes their number from the first index in the instance name.
Banks 0 to 3 and link RAM 0 form row N in R0, and banks 4 to 7 and link RAM 1
form row S in MX, with each link RAM at the centre of its row. Both rows so
turn their pin edges, which carry every signal pin on Metal2, to the spine,
and the link control sits between the two link RAMs. A link RAM is 28.43 um
taller than a bank and is aligned on the pin edge, so it reaches into the
north and south bands. Every macro is locked.

Every macro has a hard placement keep-out of 40 um on its pin edge and 20 um
on its other edges. A soft blockage of 40 um fills the spine end of each
channel, where the SRAM pins and the channel wiring meet, so that global
placement leaves it free and buffers may still use it.

1.4 Pins
========

Pins are assigned to edge segments by ``flow/scripts/pins.tcl``, and the
placer orders them within their segment. The segments are listed below.

=====================================  ======  ======================================
Pins                                   Edge    Segment
=====================================  ======  ======================================
clk_pga, rst_pga_n, pga_*              north   west half, 40 um from the corner
clk_pgb, rst_pgb_n, pgb_*              north   east half, 40 um from the corner
clk_core, rst_core_n                   south   centre, 40 um wide
sch_*, clk_scan, scan_en, scan_mode    south   all but the 300 um flanks
scan_in, scan_out of chains 0, 1, 4, 5 south   west flank
scan_in, scan_out of chains 2, 3, 6, 7 south   east flank
=====================================  ======  ======================================

Vertical pins are on Metal2 and the supply pins on TopMetal1. Signals are
routed on Metal2 to TopMetal1. Metal5 runs east to west, so wires between the
bands cross the SRAM rows in the channels on Metal2 and Metal4, or above the
SRAMs on TopMetal1. TopMetal2 is left to the chip.

--------------------
2 Clocks and resets
--------------------

Each domain clock enters through its own ``sbm_clock_mux``, which selects
clk_scan in test mode. The core clock enters at the south centre and its tree
spans the full length of the spine. Its leaves reach the bank ports at both
pin edges and the channels. The group clocks enter in the middle of their own
half of the north edge and stay in the group band, apart from the egress FIFO
storage, which is written by the core.

The kit's Liberty limits every net to a fanout of 8, clock nets included, so
the tree builder clusters at most 8 sinks (CTS_CLUSTER_SIZE) within 60 um,
with buffers every 100 um on the trunks. Timing is not repaired inside the
tree step. ``flow/scripts/clock.tcl`` marks the tree as built, reads the SDC
again so that the port budgets count from the registers' mean clock arrival,
and then repairs setup and hold with a hold margin of 50 ps.

Each domain's reset is released by its own ``sbm_reset_sync``. The core reset
synchronizer lies at the south centre beside the clock root. Recovery and
removal of the released resets are timed like data against their own clock.
The raw reset pins are bounded to 8.0 ns and have no hold relation to any
clock.

------------
3 Power grid
------------

Metal1 rails follow the cell rows and join TopMetal1 stripes of 2.2 um at a
75.6 um pitch through stacked vias. The TopMetal1 stripes are the block's
supply pins. There is no ring, since TopMetal2 belongs to the chip.

The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes across their
full height. A macro grid lays Metal5 straps of 2.0 um at a 20 um pitch over
each SRAM, which join those stripes below and the TopMetal1 stripes above.
VDDARRAY! is connected to VDD.

------
4 Scan
------

Every register is swapped for its scan twin (sg13g2_sdfrbpq) right after the
floorplan is made, before the power grid, by
``flow/scripts/scan_replace.tcl``. After global placement
``flow/scripts/scan_stitch.tcl`` builds eight chains, one clock domain each,
as listed below.

======  ========  ==========  ====================================
Chain   Domain    Ports       Registers
======  ========  ==========  ====================================
0, 1    clk_core  west flank  western half of the core registers
2, 3    clk_core  east flank  eastern half of the core registers
4, 5    clk_pga   west flank  group A, in two slices west to east
6, 7    clk_pgb   east flank  group B, in two slices west to east
======  ========  ==========  ====================================

A domain is found by tracing each register's clock pin back through clock
gates and buffers to a clock pin of the block. Each chain runs north through
the half of its slice that is nearer its ports and returns south through the
other half, in strips of four rows. No chain ends on a register that samples
a pin, a constant or another domain directly, which is the first stage of a
synchronizer.

--------------
5 Constraints
--------------

The functional and shift SDC files are arranged by clock and interface. The
port budgets use the signoff helper ``at_mean_arrival``, every input is
driven by sg13g2_buf_4 and every output is loaded with 10 fF. Cells and nets
are derated by 5% early and late. The exceptions of the functional mode are
listed below, each with its reason in the SDC.

=======================================  =====================================
Paths                                    Exception
=======================================  =====================================
reset pins to their synchronizers        8.0 ns, no hold
other clock into a first synchronizer    8.0 ns, no hold
stage (Gray pointers, clock-stop
counter, drain handshake)
FIFO storage to the reading clock        8.0 ns, no hold
group_allow to the group reset           8.0 ns, no hold
synchronizer
scan_in and scan_out                     no hold
=======================================  =====================================

In shift mode every clock mux passes clk_scan at 40 ns, scan_mode and scan_en
are held at 1, and every port has 10 ns in and out.

-------------------
6 Flow and checks
-------------------

The flow is ORFS with the project's configuration in ``flow/config.mk`` and
the scripts in ``flow/scripts``. The make targets of ``mk/flow.mk`` are listed
below.

========================  ============================================================
Target                    Result
========================  ============================================================
synth                     flat netlist, ABC area script, slow corner Liberty
floorplan                 core, scan registers, macros, pins, grid
place                     global placement, scan chains, repair, detailed placement
cts, route, gds           clock tree with repair, routing, final GDS
synth-modules             cell counts per module from a synthesis that keeps modules
check-floorplan           floorplan and scan targets on the placed database
check-floorplan-bad       the same check on a spoiled copy, which must fail
check-constraints         both SDC files on the placed database: every name matches,
                          every endpoint is constrained
report-place              slow-corner slack per clock and the worst paths
layout-image              cell density picture of the placed database (PNG)
early                     signoff's early check of the placed database
ci-place                  place, then check-floorplan, check-constraints and early
========================  ============================================================

The floorplan check holds the placed design to these targets: starting
utilization 52% within 1.5 points, placed utilization at most 62% overall
and 68% in any band, empty keep-outs, pins on their edges, SRAM rows in R0
and MX, eight chains of one domain each, signal layers up to TopMetal1,
nothing on TopMetal2, and every supply pin on its net.
