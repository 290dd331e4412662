.. ============================================================================
.. 059_eco_whole_route.rst  Run 059, ECO with the whole block routed again
.. ============================================================================

=====================================================
Run 059: ECO on run 057's routes, whole route again
=====================================================

1 Repair
========

Run 059 is the ECO on run 057's routed layout (commit 182fed4), in run 057's
clone. The repair ran as ``make eco NUM_CORES=12`` at commit 15bbd47, and the
route as ``make eco-route-resume NUM_CORES=12`` at commit aa13b4b from the
repaired placement that the first attempt saved. At commit aa13b4b a plain
``make eco`` runs both parts.

Two earlier starts were stopped in their repair. The first (commit ce0c699)
found one load miss that the resizer's own report shows as met, ran the
electrical repair and buffered 133 nets for antenna diodes counted as fanout
(214 cells). The second (commit f05035b) let the setup repair buffer, which
stops on a routed layout with RSZ-0074, because the resizer builds a
buffered net from global routes that the stored guides do not match. The
electrical repair now runs only on request, and a stage slower than 0.5 ns
on a path that sizing leaves within 0.03 ns of missing gets a buf_8 beside
its driver.

=================================  =========================================
Step                               Result
=================================  =========================================
before, extracted                  clk_core -0.125 ns (25), clk_pga -0.095 ns
                                   (1), hold -0.006 ns (1)
setup sizing, margin 0.03 ns       4 resized, 8 pin swaps; 1 endpoint left
                                   (clk_pga, -0.061 ns)
slow stage buffered                _196256_ (nand4_1, 0.962 ns, 60 fF) on the
                                   path to group 0's egress_fifo.rd_valid;
                                   sizing then finds no miss
hold, margin 0.05 ns               17 buffers
shift hold                         117 cells
legalisation                       154 cells moved, at most 220.3 um
=================================  =========================================

2 Route
=======

Every signal and clock net lost its wires (115,807 nets) and was routed again
from its guides. The first route attempt stopped in track assignment with
DRT-0406, no TopMetal1 track in the gcell at x 1,569.6 um: the new tracks
left the keep-out of each stripe, and a gcell over a stripe held none. The
tracks of each gap now reach from one keep-out to the next, spread evenly,
so the two tracks beside a stripe lie 7.12 um apart and every 7.2 um gcell
holds one (commit aa13b4b, 1,205 upright tracks in 121 gaps).

.. code-block:: text

   detailed route     53,770 12,698 11,438 801 225 84 18 18 0   (48 min)
   antenna round 1    72 nets:  6,507 1,092 757 59 30 28 28 0
   antenna round 2     8 nets:  1,092 169 106 6 3 0
   antenna round 3     2 nets:  112 6 2 0
   antenna round 4     1 net:   22 3 2 0
   after round 4       1 net over the ratio

The route and the four rounds took 1 h 40 min at 12 threads. Extracted after
the route, clk_core read -0.240 ns on 73 endpoints and hold -0.028 ns on 11,
where the repair had left both met.

3 Checks
========

``signoff run --only routing,drc,antenna,parasitics,slack,electrical,lvs
-D variant=eco`` ran on the ECO's layout. Routing and DRC passed, so the
tracks laid between the stripes mend run 057's TopMetal1 space violation;
their verdicts read FAIL only because the pending rows of run 057 had
nothing left under them. The whole sign-off was not run, so run 057 stays
the last whole sign-off.

=====================  =============================  =============================
Item                   Run 057                        Run 059
=====================  =============================  =============================
setup, slow, func      -0.125 ns (26), TNS -1.023     -0.240 ns (66), TNS -7.662
hold, all corners      -0.006 ns (1)                  met
antenna                1 net (229.48, Metal3)         1 net (332.36, Metal2)
electrical             pass                           pass
routing                1 TopMetal1 space              pass
DRC                    3 TM1.b                        pass
LVS                    clean                          clean
=====================  =============================  =============================

The worst path is the same kind as run 057's, from group 0's ingress FIFO
rd_select[6] to writer 0's event_hot[17]. Its slow stages are a nor4_2
driving 110 fF in 1.25 ns and a nand2_2 driving 172 fF in 0.68 ns. The
repair did not buffer them, since sizing had left the path over its 0.03 ns
margin on run 057's routes. The routes laid again cost 0.1 to 0.2 ns on
such paths, so the margin was too small for a whole route. The antenna net
is net63538 on Metal2 at the SCE pin of a clock gate copy in group 0's
egress FIFO.

4 Open
======

* Setup misses by more than in run 057. A second ECO pass on run 059's
  routes, with slow stages buffered on every path within some 0.25 ns of
  the limit before sizing, was not run.
* One antenna net is left after four rounds, as in run 057.
* The full-cell goals, the gate-level runs, equivalence and the rest of
  sign-off were not run on this layout.
