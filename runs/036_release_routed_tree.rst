.. ============================================================================
.. 036_release_routed_tree.rst  Release run with the tree on routed values
.. ============================================================================

=====================================================================
Run 036: release run with the tree on routed values, and an ECO trial
=====================================================================

1 Run
=====

Run 036 is ``make signoff NUM_CORES=12 THREADS=12`` on a clean clone of commit
c3d6631, the first release run whose core tree is balanced on the routed
layers' values and whose tree stage repairs hold in scan shift. Synthesis,
floorplan, placement, the tree stage and global routing ran on that commit.
The make was then stopped at the start of detailed routing, the clone was
pulled to commit 92da1cd, and the same command went on from the global-route
database. Commit 92da1cd changes only the routing stage: its antenna rounds
run in a hook that saves each routed round, in place of the stock loop that
saved nothing until the stage ended (run 034 lost its detailed route that
way). No input of the earlier stages changed.

The placement equals run 034's (HPWL 7,345,714.9 um after detailed
placement), since the commits between them change only later stages. The SDC
now names only the registers in the FIFO word exceptions, so the three later
reads of the SDC that each stage writes lost about 8 minutes of failed
lookups each: placement took 15 minutes where run 034 took 32.

2 Tree stage and global routing
===============================

The tree stage and global routing give the figures below at the slow corner
(setup) and fast corner (hold), in ns, with the failing endpoints in
parentheses.

=====================  ======================  ======================
Figure                 Tree stage              Global route
=====================  ======================  ======================
clk_core latency       1.915 to 2.149          1.906 to 2.328
clk_pga latency        1.713 to 1.944          1.677 to 1.879
clk_pgb latency        1.571 to 1.832          1.583 to 1.841
clk_core setup         -0.312 (89)             -1.045 (62)
clk_pga setup          +0.037                  -0.006 (2)
clk_pgb setup          +0.142                  -0.066 (8)
hold, func             +0.050                  +0.051
shift hold, fast       -0.086 (31) to +0.050   not read
overflow               not run                 0
=====================  ======================  ======================

The tree stage's shift hold repair added 457 cells and met hold in shift at
both corners. Global routing ended with no overflow in 36 minutes. Its
repair reached -0.345 ns against its margin of 0.3 ns, and the incremental
route of the repaired nets then gave -1.045 ns.

The worst path at global route, from reader 1's pick_valid to its
read_last_word[0], carries eleven rebuffer cells that the repair strung one
behind another, each with one load (1.50 ns together). The stage holds 238
rebuffer cells, 85 of them in chains of up to 27 (52 and 14 at the tree
stage), and 47 of the 72 failing endpoints carry two or more on their worst
path, up to 18 (2.16 ns) on the free maps' first_slot registers. On the
placement estimate the same chains cost nothing either way: removed, setup
WNS and hold did not move. Their removal on the routes could not be measured.
remove_buffers inside an incremental global route crashed in the stage's own
session (in GlobalRouter::removeNet), the same in a session of its own grew
past 34 GB and was stopped by the kernel, and an estimate from the routes
after the removal crashed (design review, F12).

3 Detailed routing and antennas
===============================

Detailed routing ended with no violation after 16 iterations in 118 minutes
at 12 threads:

.. code-block:: text

   58284 11863 10896 559 183 132 84 73 73 26 26 8 5 5 3 3 0

The routed database was saved (``5_2_route_round0.odb``). The first round of
antenna repair found 495 violations and inserted 1,175 diodes. Its route
began with 32,643 violations and reached the bound of twenty iterations with
8 left, in 82 minutes:

.. code-block:: text

   32643 6217 5534 2004 1279 1083 768 605 455 240 142 105 59 54 54 54 9 9 8 8 8

After it 49 nets still broke the antenna rule. The second round inserted 115
diodes, and its route began with 8,031 violations and was running when a
session ended. The next session ran ``make route-resume NUM_CORES=12`` in the
same clone, which read the first round's database and repeated the second
round (49 violations, 115 diodes). Its route went to none in eight
iterations, 38 minutes in all:

.. code-block:: text

   2270 410 302 105 43 23 23 0

The third round found 4 violations and inserted 11 diodes, and its route
went 313, 26, 11 and 0 in 27 minutes. Two nets still broke the rule after
it, and the stage ended there, at its bound of three rounds.

4 The routed database, extracted
================================

The saved routed database, before antenna repair, was extracted with OpenRCX
and read at both corners with sign-off's capacitance scales. It reads worse
than the global route, with size-1 gates on long routed nets in the worst
paths (a nor2_1 on 114 fF and an inv_1 on 149 fF give 2.7 ns on the worst):

========  ======================  ======================
Clock     Setup, slow             Hold, fast
========  ======================  ======================
clk_core  -2.112 (2,164)          -0.132 (61)
clk_pga   +0.150                  +0.038
clk_pgb   +0.150                  +0.022
========  ======================  ======================

5 ECO trial on the routed database
==================================

The ECO (``flow/scripts/eco.tcl``, the settings of ``make eco``) was run on a
copy of the saved routed database at 3 threads beside the run, as a trial of
the stage on the current design. Its repair on the extraction above gave:

* slew and load: 15 cells resized and 24 buffers inserted;
* setup at the slow corner by sizing and pin swaps only: 1,017 cells sized up
  and 202 pin swaps, from -2.112 ns on 2,147 endpoints to -1.763 ns on 35, as
  the repair reads it;
* hold at the fast corner: 204 buffers, met with its margin of 50 ps;
* hold in scan shift, in one-corner sessions: -0.234 ns on 340 endpoints to
  -0.098 ns on 1 at the fast corner, and -0.142 ns on 58 to +0.207 ns at the
  slow corner, with 1,064 cells.

It added 1,292 cells and took 6,769 nets to route again (2,209 of them only
for their extended points). Its detailed route stood at 17,682 violations at
70% of its first iteration after 37 minutes when the session ended (runs 024
and 026 had about 475,000 at 30%), so the trial gives no routed or extracted
result.
The worst endpoint left after the sizing is reader 0's read_bank[1].

6 Sign-off
==========

``make signoff NUM_CORES=12 THREADS=12`` then went on in the same clone: the
GDS took 23 minutes, the sign-off command 57 minutes, and the own checks and
hand-off views 15 minutes. The verdict is SIGNOFF FAIL:

==========  =======  ==========================================================
Check       Result   Figures
==========  =======  ==========================================================
slack       open     setup -2.057 ns slow, func, 1,949 endpoints (TNS -983.3 ns);
                     hold -0.123 ns fast (58), -0.042 ns typical (9); shift hold
                     -0.226 ns fast (341); shift removal -0.135 ns fast (5)
electrical  open     129 pins over slew (worst 3.64 ns against 2.507), 78 over
                     capacitance at the slow corner (worst 444.2 fF against 300)
antenna     open     2 nets over the ratio (334.90 and 235.73 against 200)
crossings   fail     4 crossings from wr_count, which the configuration named
                     wr_binary (the configuration is mended, see below)
routing     fail     nothing fails, the pending row is stale
lvs         fail     nothing fails, the pending row is stale
clocks      fail     nothing fails, the pending row is stale
mutants     open     25 of 30 against 26; control 15 of 20
others      pass     drc (main rules), gatesim 24 of 24, equiv, rtl, bench 18 of
                     18, coverage, ir, power, grid, macros, sdc, structure
==========  =======  ==========================================================

The FIFOs' write pointers leave from registers named after the wr_count
output, which is assigned from the binary pointer and has been read since
the egress room bits. With the crossing entry naming wr_count, ``signoff run
--only crossings`` passes on this netlist (11 of 11). The pending rows of
routing, LVS and clocks are removed, since nothing fails under them.

The gate-level runs include the stop and restart run (group_stop, seed 8) on
the final netlist, with four initial register states. Each passes with 45
stop cases, 600 frames of group B, none lost or reordered, 45 of 45 next
frames of group A intact, and 1,024 free cells after the drain.

The own checks give:

==============  =======  ====================================================
Check           Result   Figures
==============  =======  ====================================================
scan-shift      pass     8 chains of 2,145 to 3,162 registers, no mismatch
xcheck          pass     no control output unknown after reset
outline         pass     53.2% at the start, 4.0:1
top-metal       pass     no TopMetal2 or TopVia2 shape
clock-slew      n/a      the SDCs set no clock-path transition limit
clock-tree      fail     clk_core 2.249 to 2.940 ns, skew 0.691 ns at the slow
                         corner (limit 0.6); the group clocks pass; every
                         clock over its insertion limit in shift at the slow
                         corner
reset-timing    fail     func passes at both corners; shift removal at the
                         fast corner -0.111, -0.091 and -0.064 ns on the
                         first synchroniser stages of the three resets
==============  =======  ====================================================

``make handoff`` built every view from this layout (GDS, abstract LEF,
Liberty per mode at the slow and fast corners, netlists with and without
supply pins, SPEF per corner, SDC per mode), and the hand-off check passed
on them and failed as it must on the spoiled copies.

7 Not run or not read
=====================

The ECO trial's route did not end, and ``make signoff`` signs off the
routing stage's layout, so the ECO's repair is in no release run. The
kit's extra DRC rules and density were not run, as in every release run of
this size.
