.. ============================================================================
.. 062_route_stage_balance.rst  Run 062, slow stages and balance at routing
.. ============================================================================

===================================================================
Run 062: slow stages and clock balance at global routing
===================================================================

1 Flow changes
==============

Run 060's sign-off missed setup through weak drivers that the placement's
repair had left (a buf_1 driving 295 fF and a buf_2 driving 431 fF), which no
stage after placement touched while their paths still met the sizing margin.
The global-route stage now strengthens every stage slower than 0.4 ns on a
path within 0.3 ns of missing before its sizing passes. A buffer or inverter
below x8 takes its x8 size, and a logic cell gets an x8 buffer beside it.
The ECO uses the same step, so that buffers there are no longer left to
sizing alone.

The core tree spread over 0.236 ns at the tree stage of run 037, 0.543 ns on
its global routes and 0.615 ns at sign-off of run 057, since the global
route leaves the clock nets' Steiner estimates. Commit 23502ec moved the
balance procs to a script of their own and ran one more balance pass on the
stage's own global routes after the slow stages, to pad the branches that
the routes left early. Commit 24d8ada takes that pass out again (section 2), and the procs are back in the tree stage's balance script, their only user.

The ECO's electrical repair holds the antenna diodes out of their nets and
connects them again after it, since the resizer counts each diode in the
net's fanout. That repair stays off by default and has not been run.

2 Run 062
=========

Run 062 is the release run of commit aefd127's RTL, which equals commit
182fed4's, from synthesis in a clean clone: ``make floorplan``, ``make
place`` and ``make cts`` at 12 threads, and ``make grt NUM_CORES=8`` at
commit 23502ec, whose changes touch only the stages after the tree.

=====================  ===============================================
Stage                  Result
=====================  ===============================================
synthesis              3 min
placement              11 min to the end of detailed placement
tree stage             13 min; clk_core -0.261 ns (6); clk_core
                       2.160 to 2.394 ns, spread 0.234 ns; clk_pga
                       spread 0.226 ns, clk_pgb 0.251 ns
stock repair           -0.428 ns, TNS -31.3 ns, slew 8, load 2 (as run
                       057)
slow stages            267 buffers, 293 resized; -0.237 ns, TNS -6.5
                       ns, slew 1, load 1
clock balance          clk_core 536 pads toward 3.081 ns, clk_pgb 3;
                       -0.369 ns, TNS -10.8 ns; the design repair after
                       it stopped the stage with EST-0104
=====================  ===============================================

The slow-stage step did what it was meant to do. Its 560 changes took the
stage from -0.428 ns to -0.237 ns before any sizing pass, where run 057's
two sizing passes had reached -0.268 ns.

The balance pass on the global routes read clk_core's latest register at
3.081 ns, where the tree stage had read 2.394 ns and run 057's sign-off
2.798 ns, and padded 536 branches toward it. Setup lost 0.13 ns. The design
repair that follows then stopped with EST-0104 (inconsistent parasitics
state), as it did after the shift hold cells in run 047, since the pads are
made in the database and not by the resizer. The pass was taken out (commit
24d8ada), so the skew at sign-off is still set by the balance on the
placement estimate. A balance on the routes would need its own parasitics
state and a target that the extraction confirms, and it was not tried
again.

The stage was started again at commit 24d8ada, without the balance pass,
on the same tree database, and ended in 34 minutes at 8 threads. It is the
first global-route stage to meet setup.

=====================  ==============================================
Step                   Result
=====================  ==============================================
stock repair           -0.428 ns, TNS -31.3 ns, slew 8, load 2
slow stages            267 buffers, 293 resized; -0.237 ns, TNS -6.5
sizing pass 1          +0.049 ns, slew 0, load 0
sizing pass 2          +0.018 ns
shift hold             fast -0.183 ns (141) to +0.050 ns, 691 cells
end of stage           clk_core +0.018 ns, clk_pga +0.135 ns, clk_pgb
                       +0.191 ns; hold +0.051 ns; no overflow
clk_core, global       2.326 to 2.934 ns, spread 0.608 ns (slow);
routes                 1.059 to 1.405 ns (fast)
=====================  ==============================================

Run 057's stage had ended at -0.268 ns. The core tree spreads over 0.608 ns
on these global routes, against 0.543 ns in run 037, so the skew limit of
0.6 ns is at risk at sign-off. Detailed routing, the antenna rounds and
sign-off were not started, since they could not end before the session's
work landed, so this run left no layout.

3 Full-cell throughput, a fourth round
======================================

With frames of full cells, each reader has two or three ready contexts at
most picks, since a port's preemptable context waits for its express
context. Counted over two seeds with 8 banks at commit aefd127, the readers
were idle in about 2% of their cycles. The blocked contexts were held by the
other reader's burst (430), a writer's burst (330), a writer's choice (54)
and the other reader's request (52), lost grant ties cost 116 cycles, and
writers were withdrawn 111 times.

Five RTL changes were tried on copies of the tree, measured by the bench's
saturate_cells run alone (8,000 core cycles after 1,000), seeds 1 to 8 unless
noted, and with a copy built with 6 banks. The figures are cells per 4 core
cycles.

==============================================================  ===========  ===========  ===========  ===========
RTL                                                             8 banks in   8 banks out  6 banks in   6 banks out
==============================================================  ===========  ===========  ===========  ===========
commit aefd127                                                  1.990-1.992  1.955-1.969  1.984-1.989  1.912-1.939
a reader announces its next context, and writers avoid it       1.992-1.995  1.957-1.976  1.988-1.992  1.923-1.947
cells of group A prefer even banks and of group B odd banks     1.995-1.999  1.986-1.997  1.991-1.994  1.943-1.973
the preference, and writers skip every bank a ready read wants  1.996-1.999  1.980-1.995  1.989-1.993  1.920-1.968
the preference and the announcement                             1.998-2.000  1.989-1.999  1.995-1.996  1.950-1.970
the preference made strict (4 seeds with 8 banks)               1.999-2.000  1.989-1.999  1.823-1.880  1.879-1.977
==============================================================  ===========  ===========  ===========  ===========

The preference falls back to any eligible bank, so the shared capacity and
the drop rule stay as they are. The announcement names the context that a
reader will pick next, and a writer's choice in that cycle ends its burst
before the announced read starts. With 8 banks the preference and the
announcement together left 150 idle reader cycles in 32,000 (seeds 1 and
4), 52 of them on a blocked bank and none on a lost tie. The other 89 had no
ready context at all, because of the order between a port's contexts and
the link read's turnaround, not because of the banks.

With 6 banks each group's three banks carry its reader and about one
writer's share, so writers fall back to the other group's banks often, and
the cells placed there bring the conflicts between the readers back (1,599
blocked contexts over 8 seeds). A strict split costs the writers about 7%.
A schedule that holds with 6 banks would split each cell over a pair of
banks, so that two bursts in one pair never meet when their start cycles
differ in parity. That changes the cell address, the free maps and the link
RAMs, and it was not tried.

None of the changes is taken. The best one misses the goal on cells out on
most seeds with 8 banks and by far with 6, and its bank choice was written
as a behavioural priority pick that was not timed. The latency runs, the
other bench runs, the proofs, the mutants and the placement were not run on
any of them.
