.. ============================================================================
.. 039_eco_and_route_sizing.rst  Run 037 signed off, ECO and sizing trials
.. ============================================================================

==============================================================
Runs 037 and 039 to 041: sign-off, ECO on the routes, sizing
==============================================================

1 Run 037 to sign-off
=====================

Run 037 (commit 44688ae on run 036's placement, record 037) had stopped
after its detailed route. ``make route-resume NUM_CORES=8`` in its clone ran
the three antenna rounds from the saved round-0 database in 2 hours 15
minutes, and ``make signoff NUM_CORES=8 THREADS=8`` then ran the GDS, the
sign-off command (74 minutes), the own checks and the hand-off views. The
sign-off configuration was main's, with the crossing entry of commit
0e5783c.

=======  ==========  ======  ===============  ==================
Round    Violations  Diodes  Route after it   Nets left
=======  ==========  ======  ===============  ==================
1        488         1,187   0 violations     33
2        33          68      0 violations     2
3        2           6       0 violations     0
=======  ==========  ======  ===============  ==================

The verdict is SIGNOFF FAIL, with these checks open:

.. code-block:: text

   OPEN  slack        35 of 42 items passed
     setup/func/slow    -1.4813 ns  event_hot[30]/Q to update_frames[8]/D  264 of 44896 endpoints
     hold/func/fast     -0.0283 ns  2 endpoints
     hold/shift/fast    -0.2629 ns  366 endpoints (typical -0.2465 on 187, slow -0.1647 on 19)
     removal/shift/fast -0.1465 ns  rst_pgb_n to u_port_capture.sync_stable  4 endpoints
   OPEN  electrical   11 of 19 items passed
     slew/slow          7 pins, worst g_bank[4] A_DIN[15] 0.653 ns (at most 0.595)
     capacitance/slow   31 pins, worst fanout62678/X 381.2 fF (at most 300)
   OPEN  mutants      25 of 30 (the bench of commit 44688ae)
   FAIL  antenna      the check passes, the pending row had nothing under it

DRC, LVS, routing, gate-level runs (24 of 24), equivalence, IR drop, power
(100.91 mW) and the other checks pass. The own clock tree check passes in
func mode (clk_core 2.215 to 2.760 ns, skew 0.544 ns at the slow corner) and
fails only on the insertion limits in shift. The own reset check passes in
both modes, with a worst shift removal of +0.026 ns at rst_pgb_n's port
capture stage, where sign-off reads -0.146 ns on the same pin. The hand-off
views were built and pass their check.

==========================  ==================  ==================
Sign-off figure             Run 036             Run 037
==========================  ==================  ==================
Setup, slow, func           -2.057 (1,949)      -1.481 (264)
TNS, slow                   -983.3              -62.4
Hold, fast, func            -0.123 (58)         -0.028 (2)
Hold, fast, shift           -0.226 (341)        -0.263 (366)
Slew pins, slow             129                 7
Capacitance pins, slow      78                  31
Antenna nets                2                   0
clk_core skew, slow         0.691               0.544
==========================  ==================  ==================

2 ECO on run 037's routes (run 039)
===================================

Run 039 is ``make eco`` (commit 07a64ba) on run 037's routed round-0
database at 7 threads, beside run 037's antenna rounds. Its repair on the
extraction of the routes gave:

==========================  ==================  ==================
Step                        Before              After
==========================  ==================  ==================
Setup, slow (sizing)        -1.418 (268)        -0.032 (2)
Hold, fast                  -0.022 (2)          +0.051
Shift hold, fast            -0.262 (392)        -0.027 (1)
Shift hold, slow            -0.166 (21)         +0.154
==========================  ==================  ==================

The setup figures are the repair's own, with its margin, on the extracted
wires of the unchanged nets. The sizing resized 485 cells and swapped pins
on 78, the design repair added 11 buffers for 6 slew and 47 load misses,
hold took 52 buffers and shift hold 1,049 cells. The ECO then routed 5,497
nets again (2,235 for their extended points only). Its violations after each
iteration of the detailed route were:

.. code-block:: text

   26344  2994  2586  1358  1167  1098  1069  1052  1038  1027  1012

Iterations took about 10 minutes each from the eighth on, and the count no
longer fell, so the route was stopped in its eleventh iteration. Run 032 had
stood at about 80 violations with 88 cells added. The ECO's repair therefore
closes setup and shift hold on the routed layout, and its route of the
changes does not end.

The same ECO was run again with its route cut to four iterations, which
repeated the counts above (26,344, 2,994, 2,586, 1,358) and wrote the
router's report. Each violation names its two nets, and each net was looked
up in the database that the ECO handed to the router:

======================================  ==========
Violation                               Count
======================================  ==========
Short, routed again and kept            1,168
Metal spacing, routed again and kept    106
Metal spacing, one net routed again     45
Short, both routed again                36
Metal spacing, both routed again        3
======================================  ==========

1,067 of the shorts are on Metal2. A net that keeps its wires loses its
guides in the ECO, so that the router leaves it alone, and the router then
cannot move it out of the way of a changed net. The neighbours of the changed
cells therefore have to be routed again with them, with their guides kept.

A second round was tried on that routed database as a script of its own.
The 586 nets of the report that had kept their wires were given the routing
stage's guides for them (``route.guide`` of run 037), and their wires and
those of the 555 nets of the report that the ECO had routed again were
removed. Every other net kept its wires without guides. Four iterations of
the router then gave:

.. code-block:: text

   10412  835  624  146

The 146 left are 127 shorts and 19 spacing violations, 105 of the shorts on
Metal4 and Metal5. The round therefore takes the ECO's route from a plateau
of about 1,000 to 146 in four iterations. The ECO's script now cuts its first
route to four iterations and runs up to two such rounds after it. On run
039's routed database its choice of nets equals the separate round's (1,141
nets, 586 of them given the stage's guides), and the ECO stage has not yet
been run with it.

3 Sizing at global routing (run 040)
====================================

The stock repair after global routing works on the worst tenth of the
failing endpoints and left the size-1 buffers of run 037's worst path. On
run 037's saved global routes, a sizing pass over every failing endpoint
(sizing and pin swaps only, margin 0.1 ns, 10 minutes) read clk_core
-0.882 ns on 18 endpoints (TNS -2.7 ns), clk_pga +0.105 ns and clk_pgb
-0.017 ns on 2, where the stage had ended at -1.163 ns on 570.

Run 040 put that pass inside the stock repair (branch commit 3f84b1c, slew
target dropped) and ran the global-route stage on run 037's tree database at
3 threads beside the other runs (88 minutes). The stock repair repeated run
037's exactly (564 resized, 79 buffers, -0.931 ns in its own view), and the
pass then read -0.672 ns with its margin. The stage ended at:

==========================  ==================  ==================
Global-route stage          Run 037             Run 040
==========================  ==================  ==================
clk_core                    -1.163 (571)        -1.636 (148)
clk_core TNS                -126.2              -36.4
clk_pga                     -0.741 (149)        +0.102
clk_pgb                     -0.523 (160)        -0.020 (2)
Hold, fast                  +0.009              +0.050
clk_core spread             0.543               0.543
==========================  ==================  ==================

The pass ran before the stock stage's incremental route of the repair's
new buffers, so it sized on estimates of nets that had no route yet. Two
nets show it on the worst paths of the stage: a size-1 buffer
(place45149) on 0.479 pF at 2.1 ns into queue_table.sch_q_ready[52], and an
o21ai_1 (_235632_) on 0.170 pF at 3.5 ns into reader 1's read_bank[1], a
cell that has no larger size. The pass is therefore moved after that route
(``flow/scripts/route_sizing.tcl``, the hook after global routing), where
the trial on run 037's routes was made. Read again after its own
incremental route, that trial gave -0.882 ns on 13 endpoints (TNS -2.3 ns).

Run 041 is the global-route stage of commit 1763d28, with the pass in the
hook, on the same tree database at 4 threads (64 minutes). The pass resized
796 cells and swapped pins on 178, and hold took one buffer:

==========================  ==================  ==================
Global-route stage          Run 037             Run 041
==========================  ==================  ==================
clk_core                    -1.163 (571)        -0.883 (38)
clk_core TNS                -126.2              -4.6
clk_pga                     -0.741 (149)        +0.102
clk_pgb                     -0.523 (160)        -0.020 (2)
Hold, fast                  +0.009              +0.050
Overflow                    0                   0
==========================  ==================  ==================

Its detailed route was started from the saved global-route database.

4 Not run
=========

No layout of runs 039 to 041 was routed to the end, extracted or signed
off. The ECO's route was stopped, its second round was a separate script
that stopped after four iterations, and run 041's layout has not yet been
routed in detail.
