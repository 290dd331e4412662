.. ============================================================================
.. 055_topmetal_tracks.rst  Run 055, TopMetal1 tracks for detailed routing
.. ============================================================================

=======================================================================
Run 055: TopMetal1 tracks at the wire pitch, sign-off of the mended RTL
=======================================================================

1 Cause
=======

The detailed route of run 054 (commit 73eec5b) left 78 violations after
twenty iterations, and its antenna rounds raised them to 122 and then about
130. Every violation of its report lay in one spot over SRAM bank 3, x 3,700
to 3,900 um and y 570 to 780 um: shorts and spacing on Metal4, Metal5 and
TopMetal1 among nets that cross the bank from buffers just north of it to
loads south of it.

.. code-block:: text

   Viol/Layer      Metal4   Via4 Metal5 To..l1
   Cut Spacing          0      4      0      0
   Metal Spacing        3      0     12      4
   Short               24      0     27      4

Over an SRAM only TopMetal1 runs north and south. The kit's TopMetal1 pitch is
2.28 um, but a wire of the minimum width (1.64 um) needs 1.64 um of space, so
two neighbouring tracks cannot both hold a wire. On the routed database the
TopMetal1 wires over bank 3 stood 4.56 um apart wherever the layer was busy,
and the crossing nets zigzagged between TopMetal1 and Metal5 for want of a
free track. The detailed router thus had about 1.6 wires per 7.2 um gcell
where global routing counted three tracks.

2 Change
========

Commit 7bd305c lays TopMetal1 tracks at width plus spacing (3.28 um) in a
hook ahead of detailed routing (PRE_DETAIL_ROUTE_TCL), which gives the router
2.2 wires per gcell. Global routing keeps the kit's grid, so the global-route
stage and its guides are those of run 054, and run 055 started from run 054's
global-route database in a clone (``make signoff NUM_CORES=12 THREADS=12``).

===========================  ============================  =============================
Item                         Run 054 (kit grid)            Run 055 (3.28 um)
===========================  ============================  =============================
iterations 0 to 5            61,446 13,373 11,682 806 369  55,711 12,314 10,730 301 49
                             340                           37
end of detailed route        78 after 20 iterations        4 after 18 iterations
time at 12 threads           84 minutes                    55 minutes
antenna round 1              122                           4 (453 nets, 1,157 diodes)
antenna round 2              126                           4 (49 nets, 127 diodes)
antenna round 3              stopped near 130              4 (7 nets, 15 diodes)
===========================  ============================  =============================

The 4 markers that the router kept are TopMetal1 shorts of 1.64 by 5.0 um at
y 697.64 to 702.64 um, each on a long TopMetal1 wire of one net, where the
DEF written from the routed database holds no TopMetal1 shape of the other
net named. Sign-off's routing check, which runs the router's checker afresh,
found 0 violations, 0 shorts and 0 opens, and its DRC deck found no marker.

3 Sign-off
==========

Sign-off (signoff 1.6d) ran on the base layout, the RTL with the three mends
of the specification's changes list. Its verdict is SIGNOFF FAIL: antenna
failed with 2 nets, and the pending row on load and slew had nothing left
under it. The commit after the run takes that row out and lists the two
antenna nets as pending.

=========================================  ===========================  ===========================
Item                                       Run 037 (RTL before mends)   Run 055
=========================================  ===========================  ===========================
setup, slow, func                          -1.481 ns (264), TNS -62.4   -0.358 ns (67), TNS -4.466
hold, fast, func                           -0.028 ns (2)                +0.018 ns
hold, fast, shift                          -0.263 ns (366)              +0.009 ns
removal, fast, shift                       -0.146 ns (4)                +0.108 ns
slew and load over the Liberty limits      7 and 31 pins                none
antenna nets over the ratio                none                         2 (252.41 and 241.59)
routing, DRC, LVS                          clean                        clean
gate-level runs, equivalence               24 of 24, equal              24 of 24, equal
static IR drop                             0.10%                        0.10% (1.147 mV)
power, typical                             100.91 mW                    97.33 mW
wire length                                10.24 m                      10.39 m
=========================================  ===========================  ===========================

The worst setup path runs from writer 0's event_hot[55] to the queue table's
update_frames[7], the class of path that bound run 037. The two antenna nets
are on Metal4, at the gate of queue_table.g_entry[42].event_gate.u_gate_copy_2
and at _168234_/B. The routing stage stops after three antenna rounds.

The project's own clock-tree check fails: clk_core's registers are clocked
2.260 to 2.908 ns after the pin at the slow corner in func, a spread of 0.648
ns against 0.6 ns, and in shift every clock exceeds its insertion limit at the
slow corner. The reset check passes in both modes, and the hand-off views
were built and pass their check.

4 Not done
==========

No ECO ran on the routed layout, so setup and the two antenna nets stay open.
The 3.28 um grid was not given to global routing, whose capacity still
counts three TopMetal1 tracks per gcell. The mutant draw of this sign-off
caught 25 of 30, since commit 7bd305c predates the latency_gate check; the CI
dry run of commit 0e180b5 catches 26.
