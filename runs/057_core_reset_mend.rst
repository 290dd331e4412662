.. ============================================================================
.. 057_core_reset_mend.rst  Runs 056 to 058, core-reset mend and ECO trial
.. ============================================================================

=====================================================================
Runs 056 to 058: fourth antenna round, core-reset mend, ECO on routes
=====================================================================

1 Run 056
=========

Run 056 is commit cec965a in the clone of run 055, which adds a fourth
antenna round. ``make route-resume NUM_CORES=9`` restarted from run 055's
third round and ``make signoff NUM_CORES=12 THREADS=12`` followed. The
fourth round found the 2 nets of run 055, added 8 diodes and routed them in
4 iterations (168, 31, 12, 0). Sign-off found no net over the antenna ratio.

Its verdict is SIGNOFF FAIL, since the pending row on slew and load, which
commit 7de07f9 removed after run 055, was still in that commit's
configuration and had nothing left under it. Setup missed by 0.359 ns on 67
endpoints (TNS -4.503 ns), and the full-cell goal on cells out stood at
1.961. Everything else passed as in run 055, with the bench at 18 of 18, the
gate-level runs at 24 of 24 and the mutants at 26 of 30 and 16 of 20.

2 Run 057
=========

Run 057 is the release run of commit 182fed4, the RTL with the mend of the
core-reset clear (specification, changes since the freeze), from synthesis
in a clean clone: ``make signoff NUM_CORES=12 THREADS=12``. The bench, the
model and the pending rows of commits 7e7c12c and 989e569 were pulled into
the clone during its antenna rounds, before sign-off started. Neither
touches the RTL or the flow.

=============================  ======================================
Stage                          Result
=============================  ======================================
synthesis                      2 min
placement                      10 min to the end of detailed placement
tree stage                     11 min; clk_core -0.261 ns (6), clk_pga
                               -0.994 ns (2), clk_pgb -0.068 ns (1)
global routing                 37 min; no overflow
route repair, stock            -0.428 ns, TNS -31.3, slew 8, load 2
route repair, sizing 1 and 2   -0.283 ns, then -0.268 ns (TNS -8.9)
global-route stage, per clock  clk_core -0.268 ns (63), clk_pga -0.167
                               ns (1), clk_pgb +0.118 ns, hold +0.051
detailed routing               53,001 11,320 9,756 496 189 73 2 2 0
antenna rounds (nets)          446, 52, 5, 3
=============================  ======================================

Sign-off (signoff 1.6d) ran on the base layout. Its verdict is SIGNOFF FAIL:
routing, antenna and DRC failed, and slack and goals are open.

=========================================  ===========================  ===========================
Item                                       Run 056                      Run 057
=========================================  ===========================  ===========================
setup, slow, func                          -0.359 ns (67), TNS -4.503   -0.125 ns (26), TNS -1.023
hold, fast, func                           +0.018 ns                    -0.006 ns (1)
hold, fast, shift                          +0.009 ns                    -0.006 ns (1)
antenna nets over the ratio                none                         1 (229.48)
routing, DRC                               clean                        1 TopMetal1 space, 3 TM1.b
LVS, equivalence                           clean, equal                 clean, equal
gate-level runs                            24 of 24                     24 of 24
static IR drop                             0.10% (1.147 mV)             0.10% (1.181 mV)
power, typical                             97.33 mW                     101.21 mW
wire length                                10.39 m                      10.16 m
=========================================  ===========================  ===========================

The worst setup path runs from group 0's ingress FIFO rd_select[1] to writer
0's event_hot[19]. The hold miss lies between bank 1's pin_data[7] and its
SRAM's A_DIN[7]. The antenna net is net62973 on Metal3 at the gate of
queue_table.g_entry[41].event_gate.u_gate_copy_4, which the flow's own check
also reported after the fourth round.

The routing and DRC failures share one cause. A TopMetal1 wire of
queue_table.update_frames[9] runs at x 4,298.44 um from y 91.56 to 416.64
um, 1.44 um from the edge of the 2.2 um VDD stripe at x 4,295.08 um, where the
rule asks for 1.64 um. The 3.28 um tracks of the detailed route start at 1.64
um and are not aligned to the stripes, so a track can lie too close to one.
The detailed router ended its stage with 0 violations, while sign-off's own
run of its checker finds this one (design review F21).

3 Run 058
=========

Run 058 is ``make eco NUM_CORES=4`` on run 056's routed layout (commit
cec965a), the first ECO on routes laid with the 3.28 um TopMetal1 tracks.
Extracted, the layout read -0.359 ns of setup on 66 endpoints. The repair
went as follows:

* The electrical repair found 152 nets over the fanout limit and buffered
  them with 248 cells, although sign-off passes fanout on the same layout.
  The resizer counts the antenna diodes of a routed net as loads
  (place48712/X: 24 against sign-off's 6).
* Setup repair by sizing resized 12 cells and swapped the pins of 1, which
  took the extracted estimate from -0.359 ns to +0.002 ns.
* Hold repair added 16 buffers at a margin of 50 ps, and shift hold 7 cells.

The ECO then routed 2,710 nets again, 2,237 of them only for their extended
points.

.. code-block:: text

   first route (iterations 0 to 3)   19,636  1,578  1,251  493
   neighbour round 1                  9,571 ... 495 495 495
   report at 495                      377 shorts, 118 spacing; Metal2 430,
                                      Metal3 26, Metal4 5, Metal5 34

The second neighbour round was stopped, since the first gave back as many
violations as it found. Most of the violations are Metal2 shorts between a
net that the ECO routed again and one that keeps its wires. Commit 83e162d
runs the electrical repair only on a slew or load miss, which both read 0
on run 056's layout. The ECO was not run again after that change, and the
2,237 nets routed again for their extended points stay.
