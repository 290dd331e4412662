.. ============================================================================
.. 050_rtl_mends_and_route_repair.rst  Runs 049 to 054, RTL mends
.. ============================================================================

======================================================================
Runs 049 to 054: RTL mends, full-cell throughput, repair at the routes
======================================================================

1 Runs 049 to 051
=================

Release run 049 (commit 3dc9748) was lost with its machine in its tree stage.
Runs 050 and 051 ran commit a2a2665 from synthesis with ``make grt
NUM_CORES=7``, run 051 with NORTH_BAND_SHARE at 0.50 in place of 0.60, so that
less logic sits north of SRAM row N (design review F9).

================  ================  ==============================
Stage             Run 050 (0.60)    Run 051 (0.50)
================  ================  ==============================
tree, clk_core    -0.248 ns (22)    -0.374 ns (132, TNS -18.8 ns)
tree, clk_pga     -0.270 ns (2)     +0.035 ns
global route      no overflow       335 overflows after 30 extra
                                    iterations (GRT-0115)
================  ================  ==============================

Run 051 was stopped, and the share stays at 0.60. Run 050 repeated run 047's
figures exactly at every step of the global-route hook (-0.577, -0.396, then
-0.266 ns with 27 slew misses and 1 load miss), since its tree equals run
044's. Its detailed route was stopped in its first iteration.

2 RTL mends
===========

Three RTL defects were mended (specification, changes since the freeze):

* sbm_config compared the cell's byte count against 5'(32), which is 0, so
  write 2 of a configuration frame of 27 to 31 bytes was performed with stale
  bytes of the context's earlier cell. The count is now compared at 6 bits.
* sbm_egress_reader picked a head cell at its queue tail in the lookup cycle
  only for a frame still open. A one-cell frame waited for the ordinary pick,
  and its first beat left up to 109.5 ns after the dequeue against 100.9 ns.
  Such a cell is now picked in the lookup cycle too, with its last word from
  the tail count and the free-register condition of any pick.
* sbm_group_ctrl ended a group clear as soon as the clock was seen again, so
  a clock that restarted just after its stop was detected gave a clear of a
  few cycles, and the later words of a cell read already in the reader's
  pipeline were written into the emptied egress FIFO. Every clear, and the
  group reset that the core asserts with it, now lasts at least 16 core
  cycles.

The bench gained config_short, latency_cells and stop_short. Each fails on
commit a2a2665 and passes on commit 73e76e5:

=============  ==============================================  ===============
Check          On a2a2665                                      On 73e76e5
=============  ==============================================  ===============
config_short   sch_q_ready of queue 18 high with no frame      pass, 27 to 31
               that may start (27-byte frame)                  bytes
latency_cells  32-byte frame's first beat 103.61 ns after its  pass, worst
               dequeue, bound 100.87 ns                        100.31 ns
stop_short     a beat of port 0 inside a cell of port 1        pass, 60 stops
=============  ==============================================  ===============

The group_stop run took about 440 us of simulated time on the mended RTL
against 319 us before, because the stop_restart cases wait longer for a frame
that left before its stop. Its watchdog is now 700 us.

3 Full-cell throughput
======================

The saturate_cells run measures frames of 1 to 8 full cells from all 16
ingress contexts with half the buffer as backlog and a dequeue every core
cycle. Three changes were tried on copies of the bench that also built 6
banks (8 seeds, 12,000 core cycles after 1,500):

===============================================================  ===========  ===========  ===========  ===========
RTL                                                              8 banks in   8 banks out  6 banks in   6 banks out
===============================================================  ===========  ===========  ===========  ===========
commit a2a2665                                                   1.991-1.994  1.949-1.964  1.983-1.988  1.929-1.940
a2a2665, a reader that loses a grant tie picks again             unchanged    1.957-1.967  unchanged    1.932-1.951
commit 73e76e5                                                   1.990-1.992  1.956-1.968  1.985-1.987  1.934-1.941
73e76e5, writers skip the banks of every waiting read            1.995-1.996  1.962-1.976  1.986-1.988  1.936-1.950
the same, and a read of the other reader's announced bank waits  1.993-1.997  1.969-1.977  1.986-1.989  1.942-1.952
===============================================================  ===========  ===========  ===========  ===========

All three together read as the last two alone with 8 banks (1.969 to 1.977
out).

Counted in the readers of commit 73e76e5 with 8 banks, the word pipelines
were idle in 1.87% of their cycles. Of 50,053 picks due, 2,051 found the next
cell of every waiting context in a bank held by a writer's burst (1,902
contexts), a writer's registered choice (301), the other reader's burst
(2,324) or its request (307), and grant ties between the readers cost 648
cycles. With full cells 2.0 is the ceiling of two writers and two readers, so
every such cycle is lost for good. None of the changes reaches 2.0, and each
adds logic to the bank choice or the pick, whose paths bind timing, so none
is taken. The full-cell rate is a miss against the requirements.

4 Repair at the routes (runs 052 to 054)
========================================

Release run 052 is commit 73e76e5 from synthesis (``make signoff
NUM_CORES=7 THREADS=7``). Its global-route stage read:

.. code-block:: text

   route state stock repair           setup wns  -1.618 tns    -77.4  slew 82 load 11
   route state sizing pass 1          setup wns  -1.616 tns    -12.3  slew 69 load 9
   route state sizing pass 2          setup wns  -1.616 tns     -9.7  slew 69 load 9

The worst path runs from a configuration register north of row N through an
sg13g2_xor2_1 that drives 441 fF, with 5.62 ns of slew, to a wire buffer 500
um away across the row, into writer 0's request_bank[2]. The stock stage
repairs slew and load before its incremental routes, which detour such a net
afterwards, and the xor has no larger size for the sizing pass. Run 052 was
stopped in detailed routing.

Run 053 is the global-route stage of commit 4b66d5f on run 052's tree
database: slew and load are repaired again before each sizing pass and once
after the second, in the stock order (repair, then the incremental route).
No EST-0104 occurred, which had stopped the stage when the repair followed
the shift hold cells (run 047).

.. code-block:: text

   route state stock repair           setup wns  -1.618 tns    -77.4  slew 82 load 11
   route state sizing pass 1          setup wns  -0.708 tns    -14.8  slew 38 load 0
   route state sizing pass 2          setup wns  -0.707 tns    -10.6  slew 38 load 0
   route state design repair          setup wns  -0.707 tns    -10.6  slew 38 load 0
   route state shift hold             setup wns  -0.707 tns    -10.6  slew 38 load 0

clk_core ended at -0.707 ns on 62 endpoints, clk_pga at -0.511 ns on 1 and
clk_pgb met. The 38 slew misses are SCE pins of the scan enable tree (up to
4.35 ns against 2.51 ns), which the functional SDC's constant keeps from
repair, and one SRAM A_WEN pin (0.608 ns against 0.595 ns). The worst path
runs from reader 1's pick_valid through the mapper's read grant and back,
across row N twice, on buf_16 stages of 0.63 pF (F9). The clk_pga path ends in
an sg13g2_nand4_1, which has no larger size, taking 1.64 ns on 110 fF with
1.96 ns of slew, under the limit. At a slew limit of 1.75 ns the stage held
281 pins over it, at 1.5 ns 998. Run 053 was stopped at the start of its
detailed route.

Run 054 is commit 73eec5b from run 052's tree database in the same clone
(``make signoff NUM_CORES=12 THREADS=12``): the hook's design repairs release
scan_en and scan_mode, and design repair keeps 40% under the slew limit.
Its stock design repair found 709 slew misses and inserted 634 buffers in
562 nets.

.. code-block:: text

   route state stock repair           setup wns  -0.530 tns    -70.4  slew 41 load 2
   route state sizing pass 1          setup wns  -0.246 tns     -2.5  slew 1 load 0
   route state sizing pass 2          setup wns  -0.239 tns     -1.3  slew 1 load 0
   route state design repair          setup wns  -0.239 tns     -1.3  slew 1 load 0
   route state shift hold             setup wns  -0.239 tns     -1.3  slew 1 load 0

The table below compares the ends of the three global-route stages on the
same tree.

================================  =============  =============  =============
Item                              Run 052        Run 053        Run 054
================================  =============  =============  =============
clk_core setup, slow              -1.616 (59)    -0.707 (62)    -0.239 (19)
clk_core TNS                      -7.5 ns        -7.6 ns        -1.3 ns
clk_pga setup, slow               -0.511 (1)     -0.511 (1)     +0.174
clk_pgb setup, slow               +0.205         +0.205         +0.206
hold, fast                        +0.050         +0.050         +0.050
slew and load misses              69 and 9       38 and 0       1 and 0
overflow                          0              0              0
================================  =============  =============  =============

Shift hold at the fast corner went from -0.184 ns on 234 endpoints to +0.050
ns with 842 cells. On the stage's estimate, clk_core's registers are clocked
2.365 to 3.011 ns after the pin at the slow corner, a spread of 0.646 ns,
against the limits of 3.0 ns and 0.6 ns (run 037 signed off at 2.215 to
2.760 ns). The detailed route of run 054 followed in the same command.
