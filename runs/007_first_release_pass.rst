.. ============================================================================
.. 007_first_release_pass.rst  First run toward GDS, stopped in global routing
.. ============================================================================

================================================
Run 007: first pass toward GDS, stock clock tree
================================================

1 Setup
=======

A clean clone of commit 99c63ac took the placement of run 005 (same RTL)
through ``make signoff``: the stock clock tree, ``flow/scripts/clock.tcl``,
global routing, detailed routing, GDS and the sign-off run. The aim was a
first figure for every check, with timing known to be missed. Three settings
differed from the commit, each only to let the run go on:

========================================  ===============================================
Setting                                   Reason
========================================  ===============================================
CTS_REPAIR_ARGS = -hold                   setup repair of 5,273 endpoints did not converge
                                          in 15 minutes (-1.971 ns, stuck on a clock gate)
detailed_placement retried with           the legalisation after hold repair failed
-max_displacement {2000 400}              (DPL-0036, 114 instances)
Metal2-5 adjustments 0.45/0.35/0.10,      the first global route did not converge
-allow_congestion, 15 iterations
========================================  ===============================================

2 What the tools reported
=========================

Hold repair at the tree stage put 3,665 buffers on the bank SRAM data inputs
and scan inputs, where the stock tree clocks the SRAMs late::

   final |       0 |    3665 |            0 |    +1.6% |   0.050 |   0.000 | ...
   [INFO RSZ-0032] Inserted 3665 hold buffers.

The legalisation after it failed once, and passed with the wider window::

   [INFO DPL-0034] Detailed placement failed on the following 114 instances:
   [ERROR DPL-0036] Detailed placement failed.

Global routing with the committed adjustments (0.65, 0.50, 0.15) ran 45
overflow iterations in 40 minutes without converging. With 0.45, 0.35 and
0.10 it ran five rounds of 15 iterations in 50 minutes, and each round took
the non-default rule off more clock nets of group A's FIFO entries::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_1_g_group\[0\].egress_fifo.gen_entry\[3\].entry_clk

Nineteen nets lost the rule, 16 of them in group A's egress FIFO. Pin access
alone took 14 minutes at 8 threads before each global route. The run was
stopped in its sixth round, since it could not reach GDS and a sign-off run
within the session.

3 Clock tree and reset figures
==============================

The project's own checks ran on the tree-stage database with placement
estimates (``make own-checks`` with CHECK_PARASITICS = placement). Latency is
the late arrival with the 5% derate, and skew the spread of the arrivals at
one corner.

=================  ===================  ==================  ==================
Mode and corner    clk_core             clk_pga             clk_pgb
=================  ===================  ==================  ==================
func, slow         4.61-5.42, 0.81      2.48-2.96, 0.47     2.34-2.70, 0.35
func, fast         2.24-2.76, 0.52      1.18-1.49, 0.31     1.09-1.30, 0.21
shift, slow        8.04-8.85            2.99-3.46           5.87-6.22
=================  ===================  ==================  ==================

The spread of 3.40 ns quoted for run 006 took the minimum from the fast
corner and the maximum from the slow one. At one corner the stock tree's
skew is 0.81 ns (slow) and 0.52 ns (fast), and its insertion delay misses
the limit of 3.0 ns at the slow corner by 2.4 ns.

Recovery at the slow corner fails in group A: -2.040 ns from the core reset
and -2.404 ns from the group reset, both at an ingress FIFO entry's reset
pin. Removal at the fast corner passes everywhere (worst +0.438 ns). The
scan chains shift correctly on a netlist written from this database (8
chains of 2,137 to 2,793 registers), and no control output is unknown after
reset in the four-state run.

4 Diagnosis
===========

The north band is the limit. It held 67% of its area after placement, the
group FIFOs' gated clock nets carry a non-default rule, and the hold buffers
of the late-clocked SRAMs landed in the same rows. The tree of the flow's own
(trunk along the spine, SRAM clock pins early) removes most of the hold
buffers, and the ingress FIFO entries no longer have a reset (a later
change for a reset fault), which removes the failing recovery paths and the
reset pins of every FIFO entry.

5 Figures
=========

The figures of this run are compared with the targets below.

==========================  ================  ================
Figure                      Run 007           Target
==========================  ================  ================
clk_core insertion, slow    5.42 ns           3.0 ns at most
clk_core skew, slow         0.81 ns           0.6 ns at most
clk_pga insertion, slow     2.96 ns           2.7 ns at most
Hold buffers at the tree    3,665             -
Global route                overflow, cut     no overflow
Recovery, group A, slow     -2.404 ns         0
==========================  ================  ================

Setup after the tree, detailed routing, GDS and the sign-off run were not
reached.
