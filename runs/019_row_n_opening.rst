.. ============================================================================
.. 019_row_n_opening.rst  Opening in SRAM row N and the first GDS
.. ============================================================================

====================================================
Runs 019 and 020: opening in SRAM row N, first GDS
====================================================

1 Setup
=======

Both runs were ``make signoff`` at 12 threads on clean clones. Run 019 took
commit 801f4ef, which bounds detailed routing at ten iterations and signs off
the routing stage's own layout. Run 020 took commit b55b551, which adds the
opening in row N described below and allows twenty iterations. Both hold the
RTL of commit 071e116 (the bank mapper fix), so they are the first runs of
the current RTL. Run 019 was stopped once its global route had ended, when
run 020's global route had shown the effect of the opening.

2 Cause of the congestion
=========================

Run 018 left 1,038 of its 1,134 detailed-routing violations at the pin edge
of banks 2 and 3 of row N. The nets over capacity in the congestion report
of a one-pass global route of a scratch placement name the cause. Over the
eastern banks, the most frequent are the writers' one-hot event nets
(``event_hot``, 1,938 gcell edges), the queue table's hit counts (451), its
entry clocks (411) and its frame counts (156). The queue table's 4,362
registers lay at x 3,500 to 4,500 um, about 2,500 of them in the north band
and the rest in the spine, so every net of an entry crossed row N. Over a
bank only TopMetal1 runs north and south, at a capacity of 1 to 3 tracks a
gcell.

3 Trials at global routing
==========================

Each trial below placed the synthesised netlist without timing (global
placement at a density of 0.6, legalisation) and routed it globally in one
pass with the flow's layer derating, in about five minutes. The trials had no
scan chains and no clock or reset trees. The first row is
the floorplan of run 018.

=====================================================  ========  ==============================
Change                                                 Overflow  Where
=====================================================  ========  ==============================
none (north band 60% of the logic height)              2,496     over banks 2 and 3 of row N
north band 50%                                         3,548     same, row N higher
north band 42%                                         2,143     same, row N higher
queue table moved into the spine after placement,      888       over bank 2 of row N
then placed again from there
queue table in an inclusive region of the spine        none      placer diverged
queue table in an exclusive region of the spine        none      placer diverged
queue table in a region south of row N's top edge      98,623    everything else in the north
queue table registers held in tiles in the spine       191,380   over both rows
row N open for 783 um at its east end                  727       over bank 3 of row N
row N open for 583 um at its east end                  73        over bank 3, scattered
=====================================================  ========  ==============================

The placer cannot hold the queue table in the spine. With any region the
global placer counts the area of every fixed cell of the core against the
region alone, so a region of the spine reads a negative utilization and the
placement diverges::

   [INFO GPL-0019] Utilization:                   -18.292 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

A region as large as the whole core south of row N's top edge avoids that,
but then the rest of the design is confined to the north band (94.7%).
Registers held in tiles keep the entries apart from the multiplexers that
read them, and the routing demand rises a hundredfold. The table itself is
placed well by the placer, as one block of about 1,000 x 700 um, and a spine
of 285 um cannot hold such a block. So row N makes room for it instead. Its
six channels give 500 um to its east end, which is then open for 583 um. An
opening of 783 um let the table move west onto bank 3.

4 Global routing
================

Run 020 reached global routing after 31 minutes. Its first route met the
overflow in the south band, east of the centre, and no longer over row N::

   Metal4          845997        319159           37.73%             1 /  2 /  9
   Metal5         1189110        468289           39.38%             2 /  0 / 46
   TopMetal1       192223         12580            6.54%             0 /  1 /  3
   Total          3168385       1431412           45.18%             3 /  3 / 58

The table below compares the two runs at the end of global routing.

=========================  ==============  ==============
Figure                     Run 019         Run 020
=========================  ==============  ==============
Overflow after 5 extra     3,324           124
iterations
Overflow at the end        368             58
Demand of all layers       51.09%          45.18%
Stage time                 about 40 min    24 min
=========================  ==============  ==============

The overflow that is left lies in the south band at x 3,500 to 4,500 um, in
the congestion reports after 5 to 25 extra iterations. The west half of
row N and its middle, whose channels are narrower, show none.

5 Detailed routing
==================

Detailed routing of run 020 took 78 minutes at 12 threads, 9 of them for pin
access and track assignment. The count of violations after each of its
twenty iterations fell as below, against run 018's on the old floorplan.

=========  ==========  ==========
Iteration  Run 018     Run 020
=========  ==========  ==========
0          65,779      52,329
1          16,257      11,402
2          14,051      9,962
3          3,483       810
5          2,228       308
10         1,134       75
14         671         34
19         not run     5
=========  ==========  ==========

The five violations left are shorts and spacing faults on Metal5 and
TopMetal1 at x 3,905 to 3,931 um and y 41 to 66 um, over the south edge of
bank 7, between scheduler nets (``sch_gate_open``, ``sch_q_ready``). Their
pins lie on the south edge under row S, so they run east or west in the 30 um
south band to a channel. The last overflows of global routing lay in the same
place. The stage does no antenna repair, and its own check found 461 nets
and 584 pins over the ratio.

6 Names, the ECO and the sign-off runs
=======================================

Run 020 wrote its GDS 2 hours 23 minutes after it started. The sign-off run
of ``make signoff`` then stopped in every check that reads the netlist::

   error run: yosys exited with 1: .../layout/final.v:333257: ERROR: Cannot add cell `\bank_mapper.g_free_map[0].free_map.bitmap_gate.u_gate_region_0' because a signal with the same name was already created

The clock and reset scripts named the output net of each buffer and clock
gate copy that they add after the cell itself, which a Verilog netlist
cannot hold. The same clash left 2,973 nets without parasitics in its timing.
Commit a9352eb names those nets apart for later runs. For run 020's layout,
the stage ``rename-nets`` renamed the 3,467 nets in the finished database and
wrote it again as the variant ``named``, with the same GDS. That variant was
signed off in a run of its own (run 022), and the project's own checks ran on
it.

Run 021 was the ECO on run 020's routed database. With OpenRCX parasitics
and the flow's own session it read clk_core setup at +1.701 ns at the slow
corner, which sign-off does not confirm (section 7), and hold at the fast
corner 0.110 ns short on 30 endpoints. Hold repair added 50 buffers. The detailed route of the
changed nets then stopped twice. First it refused the layer options that the
script passed (DRT-0509), which commit a204c43 removes. Then it refused
wires that it had written itself, on 80 nets at the SRAM pin edges and the
south edge pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3223.54, 514.21) end=(3224.16, 513.66), layer Metal2 on net net2073

So the ECO wrote no layout, and neither antenna repair nor hold repair
reached a GDS.

7 Sign-off of the renamed layout
================================

Run 022 signed off run 020's layout with the nets renamed, first with the
configuration of run 020. That run was stopped by the kernel for lack of
memory after its timing checks, while run 020's own sign-off still ran
beside it, and a second run with five jobs repeated the checks it had not
reached. Structure and crossings in the table come from the configuration
of commit f9f441a, which lists the Gray pointers' top bits and tkeep bit 0.

The sign-off figures of run 022 are listed below, with run 020's where
they differ.

===========  ============================================  ==============================
Check        Run 022 (renamed layout)                      Run 020
===========  ============================================  ==============================
rtl, equiv   pass (20,984 registers, 162 outputs equal)    error, netlist refused
structure    pass, 7 of 7                                  error, netlist refused
crossings    pass, 10 of 10                                error, netlist refused
gatesim      pass, 24 of 24                                error, netlist refused
power, ir    112.1 mW, 0.116% drop on VDD                  error, no activity
parasitics   pass                                          2,973 nets without parasitics
setup        -5.048 ns slow (3,942 endpoints), -0.345 ns   -4.644 ns slow
             typical, +1.142 ns fast
hold         -0.179 ns fast (86 endpoints), -3.258 ns      -0.037 ns fast
             slow in shift mode (998 endpoints)
electrical   750 pins over slew, 237 over load (slow)      same
clocks       clock slew 426 ps typical (42 pins), shift    port skew 1.949 ns
             port skew 2.408 ns
antenna      461 nets over 200 (worst 2,263.62)            same
routing      5 violations under bank 7                     same
lvs          2 shorts at the same place                    same
drc          main rules: 3 TM1.b markers at x 3,922 um     extra rules stopped after 72
             (31 minutes)                                  minutes, no result
===========  ============================================  ==============================

The own checks of the project ran on the same layout. Scan shift passed all
eight chains (2,145 to 3,091 registers), the four-state simulation found no
unknown control output, and the outline (51.9%, 4.0:1) and TopMetal2 checks
passed. The clock check failed on clk_core at the slow corner, with an
insertion delay of 2.98 to 3.88 ns and a skew of 0.90 ns, and on every clock
in shift mode, where the latency counts from clk_scan. The reset check
passed in func mode and failed on removal in shift mode (-0.047 ns from
rst_pga_n at the fast corner). Clock slew is not applicable, since neither
SDC limits it.

The worst setup path of sign-off runs from a reader register through a
two-pin net that starts in the north band just above bank 3 (x 3,440 um,
y 730 um) and ends in the spine (y 446 um). That net carries 511 fF on an
sg13g2_o21ai_1 and its slew reaches 7.6 ns. Over a bank only TopMetal1 runs
north and south, so such a net probably takes a long way round, which the
placement estimate of the tree stage (-0.133 ns) does not see and the
global-route stage's report (-3.809 ns) does. This was not confirmed. The
flow's own extraction of the same layout in run 021 read +1.701 ns and one
slew fault, and that difference is not explained.

8 Open
======

The clock report of the global-route stage read clk_core at -12.670 ns in
run 019 and -3.809 ns in run 020. Nets that cross the SRAM rows over the
banks are the likely cause (section 7), which the next run must check by
the length of their routes. The next run also needs the ECO to route again
(DRT-1010), antenna repair, hold repair, and a place for the scheduler pins
under bank 7 that lets them reach a channel.
