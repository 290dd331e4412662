.. ============================================================================
.. 008_own_clock_trees.rst  Own clock trunks, gate copies and reset trees
.. ============================================================================

=====================================================
Runs 008 and 009: own clock trunks and reset trees
=====================================================

1 Setup
=======

Both runs took the placement of run 005 (RTL of commit 32164e2) through the
tree stage and global routing with ``CTS_REPAIR_ARGS = -hold``, since setup
repair on that RTL does not end. Before the tree builder,
``flow/scripts/clock_tree.tcl`` rebuilds the reset nets as trees, copies
clock gates per region, and places a buf_16 root, a trunk along the spine
(8 columns for the core, 2 and 4 along the north band for the groups) and
one tap per column and band. The tree builder then grows the trees below
the taps and gates only, and ``flow/scripts/clock_balance.tcl`` puts delay
buffers in front of early branches. The SRAM clock pins hang on their own
buffers beside the taps, about 1 ns early on purpose.

2 What the tools reported
=========================

Hold repair at the tree stage fell from 3,665 buffers (run 007) to 67::

   [INFO RSZ-0032] Inserted 67 hold buffers.

The global route of run 008 ended with three overflows, each at an inner
corner of an SRAM pin edge::

   Metal4  772304 277011 35.87%  0 / 1 / 2      Metal5 1100486 411348 37.38%  1 / 0 / 1
   [ERROR GRT-0116] Global routing finished with congestion.

Under global-route parasitics the north taps of run 008 came out 0.2 ns
later than the south ones, and four gate copies sat on the wrong side of an
SRAM row, one of them driving 0.12 pF at 0.77 ns slew. Run 009 splits gate
regions and taps at the middle of each SRAM row, adds a buffer level to any
clock net over 8 loads, and balances on a global route. Its global route
had no overflow, and antenna repair ended clean::

   [INFO ANT-0002] Found 0 net violations.

3 Figures
=========

Latency is midway between a register's early and late arrival, SRAM pins
apart. Run 008 is read at placement parasitics, run 009 at global route.

==========================  ================  ================  ===============
Figure                      Run 008           Run 009           Target
==========================  ================  ================  ===============
clk_core latency, slow      2.83-3.15 ns      2.02-2.74 ns      3.0 ns at most
clk_core skew, slow         0.32 ns           0.72 ns           0.6 ns at most
clk_core skew, fast         0.19 ns           0.41 ns           0.6 ns at most
clk_pga latency, slow       2.06-2.37 ns      1.93-2.28 ns      2.7 ns at most
clk_pga skew, slow          0.30 ns           0.34 ns           0.5 ns at most
clk_pgb latency, slow       1.85-2.01 ns      1.70-1.86 ns      2.7 ns at most
clk_pgb skew, slow          0.16 ns           0.16 ns           0.5 ns at most
Recovery, worst domain      +3.876 ns         +3.639 ns         0
Removal, worst domain       +0.445 ns         +0.479 ns         0
Hold buffers at the tree    67                not read          -
Global route overflow       3                 0                 0
==========================  ================  ================  ===============

The core clock's skew of run 009 misses 0.6 ns. The route of the routing
stage put the east half of the trunk on other layers than the route the
balance used, and the east taps came out about 0.25 ns early. The committed
scripts add a repeater in the middle of every trunk branch over 600 um and
balance again on the routing stage's own route, which has not been run yet.
Setup was not repaired in either run, and detailed routing was not started.
