.. ============================================================================
.. 028_repair_and_eco_route.rst  Repair at global routing, the ECO's route
.. ============================================================================

==================================================================
Runs 028 to 033: repair at global routing, and the ECO's routing
==================================================================

1 Runs
======

Run 028 is ``make signoff NUM_CORES=10 THREADS=10`` on a clean clone of
commit 5de93db, on a machine that ran four other jobs beside it. It holds the
first closure fixes: repair after global routing on scaled parasitics, antenna
repair after detailed routing, the south pins in the channels of row S, buffers
on the scan ports, trees for scan_en and scan_mode, and buffers for wide leaf
clock nets. Run 029 is the stage of global routing alone, with the same
scripts, on run 027's tree-stage database (6 threads). Runs 030 and 031 cut the
ECO into parts on run 027's routed database (3 threads), and run 032 is the
ECO with its fix on the same database (3 threads). Run 033 is a set of tree
stage trials of a scripted core clock tree on run 028's placement (2 to 4
threads).

2 Repair at global routing (runs 029 and 028)
=============================================

Run 027 repaired nothing after the tree stage, which closed at -0.133 ns on
placement estimates. Its worst sign-off path (-3.546 ns, from
``g_group[1].ingress_fifo.rd_select[3]`` to bank 3's ``pin_last_word[1]``)
reads -2.957 ns on run 027's own global routes with the kit's layer values
scaled by sign-off's 1.12 at the slow corner. On both, 3.2 ns of it is one
``sg13g2_nand3_1`` that drives 322 fF with a slew of 4.35 ns, then an
``sg13g2_inv_1`` with 1.44 ns, which is the electrical repair's work, not
sizing's.

Run 029 repaired run 027's tree with the stage's repair (design repair, then
setup and hold with a setup margin of 0.3 ns and a hold margin of 50 ps, on
the worst tenth of the failing endpoints). The design repair found 23 slew and
31 load violations and inserted 40 buffers in 80 s. Setup repair started at
-2.200 ns on 2,606 endpoints (counted with the margin) and ended at -0.073 ns
after 12 minutes (353 cells resized, 49 buffers, 39 hold buffers). The stage
took 37 minutes, 15 of them in pin access on 6 threads. Run 028 did the same
on its own placement and tree.

=========================  ============  ============  ============
Slack at global route      Run 027       Run 029       Run 028
=========================  ============  ============  ============
clk_core setup, slow       -2.164        -0.253 (64)   -0.328 (11)
clk_pga setup, slow        not read      +0.215        +0.331
clk_pgb setup, slow        not read      -0.073 (1)    +0.299
hold, fast                 not read      +0.051        +0.001
overflow                   0             0             0
=========================  ============  ============  ============

Run 027's column is its stage report without repair and on the kit's layer
values alone. The worst path left in run 029 runs from
``bank_mapper.choice_bank[0]`` to ``choice_bank[3]``: 7.5 ns of logic in about
40 levels, where the second writer's bank choice depends on the first's, so
sizing gains little more there.

3 The tree of run 028
=====================

The wide leaf nets got their buffers (33 nets), and clk_core's tree read 3.786
to 4.474 ns at the slow corner at the tree stage, where run 027's read 3.020 to
3.534 ns. The balance pads every branch to the latest register, and its target
moved from 3.417 to 4.050 ns. The latest registers are the queue table's
pending slots in the south band, 34 of the latest 100 on the new buffers. The
buffers were taken out again (commit ea8de92), and the clock slew of those
nets stays open.

4 Detailed routing and antennas (run 028)
=========================================

Detailed routing of run 028 ended with no violation after 14 iterations, in
108 minutes at 10 threads on the loaded machine (60,125 after the first
iteration, 12,690, 11,397, 719 and so on). The five shorts of run 027 between
sch_q_ready nets below bank 7 are gone with the pins that caused them.

The first round of antenna repair found 448 violations and inserted 838
diodes. The route after it ended its twenty iterations with 70 violations,
and the second round found 30 nets (40 pins) over the ratio and inserted 80
diodes. The run was stopped in the route after that round, at the end of the
session.

5 The ECO's route (runs 030 to 032)
===================================

Runs 024 and 026 had about 475,000 violations at 30% of the ECO's first
routing iteration. Run 030 ran the ECO on run 027's routed database with the
repair taken out, so that it changed nothing but the wiring of the 3,595 nets
with extended points, and it still met 453,231 there. Run 031 was the same
without the extraction that the ECO runs first, and met 1,641:

.. code-block:: text

   run 030:    Completing 30% with 453231 violations.
   run 031:    Completing 30% with 1641 violations.

So it is ``extract_parasitics`` in the session that routes, not the ECO's
changes or its loading of the database, that the router cannot take. The ECO
now extracts in a session of its own, reads the SPEF copies back at both
corners, and extracts its result only after it is written (commit 16cf37e).

Run 032 is that ECO on run 027's layout, with slew, load and hold repair and
no setup repair. Its timing before the repair equals sign-off's on the same
layout: clk_core -3.546 ns at the slow corner on 1,923 endpoints and hold
-0.129 ns at the fast corner on 13. It added 88 cells (23 buffers for slew and
load, 65 hold buffers) and routed 3,857 nets again, 3,582 of them for their
extended points only. Its first iteration ended with 8,210 violations, the
next with 609, the seventh with 142, and it stayed at about 80 from the
fifteenth on. It was stopped at the end of the session.

6 Scripted core tree (run 033)
==============================

Run 027's tree read 2.022 to 3.317 ns at the slow corner before its balance
buffers. The tree builder's fanout-2 trees gave a tap 4 to 13 cells down to a
register, by its sink count, and a gated register went through a second such
tree behind its gate. The balance then padded every branch to the latest
register with 875 buffers. Routing moved the taps by -0.30 to +0.24 ns,
because the placement estimate takes 2.49 ohm/um for clock wire, where routed
Metal4 and Metal5 have about 0.52.

The core tree is now built by script: six inverter stages to eight column
nodes, taps with the same depth down to their branch nodes, one branch buffer
behind each gate copy, and leaf buffers of at most eight registers. clk_scan
gets its own leg to each clock mux, and the balance measures the domains in
shift mode at each corner and pads the early legs. The figures at the tree
stage, placement parasitics, slow corner, are listed below.

======================  ========================  ========================
Tree stage, slow        Run 027's tree            Run 033
======================  ========================  ========================
clk_core                3.020 to 3.534, 0.514     2.882 to 3.205, 0.323
clk_pga                 1.889 to 2.154, 0.265     2.060 to 2.241, 0.181
clk_pgb                 1.933 to 2.106, 0.172     1.835 to 2.014, 0.179
shift, domain means     2.83 apart                0.38 apart
shift hold, fast        908 misses, -1.465        164 misses, -0.199
======================  ========================  ========================

clk_core stays over its limit of 3.0 ns by 0.2 ns, set by the queue table's
column. The tree stage took 21 minutes on 3 threads (9 in run 027). The new
tree has not yet been routed.

7 Not run or not read
=====================

Run 028 never reached its sign-off. Run 032's route had not ended, and its
result was not finished to GDS or signed off.
The shared tie cells (commit 22074ae) and the RTL changes of this record's
commits are in no release run yet.
