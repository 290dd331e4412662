.. ============================================================================
.. 001_first_placement.rst  First placement of the full RTL
.. ============================================================================

=====================================
Run 001: first placement of the RTL
=====================================

1 Setup
=======

The full RTL was synthesised flat with the ABC area script against the slow
corner Liberty and placed on a core of 4,248.96 x 1,062.18 um. The two link
RAMs sat side by side at the centre of the spine, below row N, with a spine
of 368.10 um and a north band of 280 um. Global placement was timing and
routability driven. Timing is at the slow corner with ideal clocks, 5% OCV
and the specification's uncertainties.

2 What the tools reported
=========================

Synthesis gave 77,402 cells without buffers, 17,205 flip-flops and 331 clock
gates. At the floorplan the standard cells filled 52.9% of the free area.

The timing-driven placer buffered every net over the kit's fanout limit of 8::

   [INFO RSZ-0035] Found 1494 fanout violations.
   [INFO RSZ-0038] Inserted 15096 buffers in 2110 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 223012.812 um^2 (+12.70%)

The routability loop then ran 16 rounds without reaching its target::

   [INFO GPL-0042] Number of overflowed tiles: 9232 (10.47%)
   Took 810 seconds: global_placement ... -routability_driven -timing_driven

The floorplan check read the bands as follows::

   band        cells_um2     free_um2 util_pct
   north          866873      1194638     72.6
   row_n           98740       212586     46.4
   spine          750263      1387079     54.1
   row_s          111439       212586     52.4
   south           37963       128489     29.5
   all           1865278      3135378     59.5

The global router also showed scan_en with 17,545 loads, since the
functional SDC holds it constant and repair_design leaves constant nets
alone.

3 Diagnosis
===========

The group band was sized for 0.754 mm2 of group logic with scan, but the
fanout buffers added about 13% to it, and at 72.6% it was far denser than the
spine. The spine could not give up height, because the link RAMs already
filled most of it at the centre. The routability loop cost more than half of
the 24 minutes from RTL to placement, which leaves no room for CI.

4 Fix
=====

Each SRAM row now holds its own link RAM at its centre (link RAM 0 with banks
0-3 in row N, link RAM 1 with banks 4-7 in row S), aligned on the pin edge.
The spine then holds only logic and shrinks to 296 um, and the north band
grows to 353 um. Channels narrow from 222 to 118 um. Routability-driven
placement is turned off, and congestion is judged by a global route of the
placed database. scan_en and scan_mode are released from case analysis for
the repair step so that they get buffer trees.

5 Figures
=========

The figures before the fix are listed below. Run 002 gives those after it.

==========================  ================
Figure                      Run 001
==========================  ================
Cells (no buffers)          77,402
Starting utilization        52.9%
Placed utilization          59.5%
North band                  72.6%
Spine                       54.1%
WNS clk_core                -4.464 ns
TNS clk_core                -10,214 ns
WNS clk_pga                 -0.642 ns
WNS clk_pgb                 -0.775 ns
RTL to placement            24 min 28 s
==========================  ================

The worst clk_core path runs 43 cells from queue_table.second_phase to
g_bank[5].bank_port.pin_slot[4], and the worst group paths start at the
tuser pins and end on ingress FIFO storage, 18 to 22 cells deep. Both were
handed to the RTL. Congestion was not measured, since the global route of
this placement was stopped in favour of run 002.
