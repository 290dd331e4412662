.. ============================================================================
.. 060_eco_second_pass.rst  Run 060, second ECO pass with slow stages buffered
.. ============================================================================

==============================================================
Run 060: second ECO pass on run 059's routes, whole sign-off
==============================================================

1 Repair
========

Run 060 repairs run 059's routed layout once more and routes it again, in run
057's clone, as ``make eco-again NUM_CORES=12`` at commit 7f9d844. Run 059's
worst paths held logic cells that no size mends (a nor4_2 driving 110 fF in
1.25 ns, a nand2_2 driving 172 fF in 0.68 ns), which the repair had not
buffered, since sizing had read them over their 0.03 ns margin on run 057's
routes. A logic cell slower than 0.4 ns on a path within 0.3 ns of missing now
gets a buf_8 beside it before sizing. Buffers and inverters are left to
sizing.

=================================  =========================================
Step                               Result
=================================  =========================================
before, extracted                  clk_core -0.240 ns (66), hold +0.017 ns
slow stages buffered               42 (nor4_2 _179826_ at 1.247 ns, nand2_2
                                   _292572_ at 0.680 ns, and 40 more)
setup sizing, margin 0.03 ns       23 resized, 10 pin swaps; its own reading
                                   -0.306 ns (154) before, -0.115 ns (37)
                                   after
hold, margin 0.05 ns               16 buffers
shift hold                         3 cells
legalisation                       84 cells moved, at most 166.2 um
=================================  =========================================

The sizing's reading after the buffers is pessimistic. A probe on run 059's
layout placed one buffer after _179826_: the nor4_2 still drove its 99 fF of
extracted wire, now ending at the buffer beside it, and the buffer's new net
had no wire, so the path read 0.41 ns slower instead of faster.

2 Route
=======

Every signal and clock net lost its wires (115,986 nets) and was routed again
from its guides on the TopMetal1 tracks between the stripes.

.. code-block:: text

   detailed route     53,560 12,960 11,423 710 187 104 58 28 22 22 18 18 0   (51 min)
   antenna round 1    34 nets, 57 diodes:  3,016 416 354 54 4 3 3 0
   after round 1      no net over the ratio

The ECO took 1 h 31 min at 12 threads, to GDS.

3 Sign-off
==========

The whole sign-off ran on the ECO's layout (``make signoff-only own-checks
SIGNOFF_VARIANT=eco THREADS=12`` and the hand-off targets, at commit 2a7d966,
whose RTL and constraints are those of commit 182fed4). Its verdict is SIGNOFF
FAIL, on slack and electrical, with the full-cell goals open. It took 43 min.

=====================  =============================  =============================
Item                   Run 057                        Run 060
=====================  =============================  =============================
setup, slow, func      -0.125 ns (26), TNS -1.023     -0.456 ns (11), TNS -1.03
hold, all corners      -0.006 ns (1)                  +0.031 ns
antenna                1 net (229.48, Metal3)         pass
routing                1 TopMetal1 space              pass
DRC                    3 TM1.b                        pass
LVS, equivalence       pass                           pass
electrical             pass                           1 pin over (64.49 fF of 64)
bench, gate level      18 of 18, 24 of 24             18 of 18, 24 of 24
coverage, mutants      pass                           pass (same survivors)
IR drop, power         pass, 101.21 mW                pass, 101.28 mW
clock-tree (own)       skew 0.615 ns                  skew 0.641 ns
other own checks       pass                           pass
hand-off views         built, check passes            built, check passes
=====================  =============================  =============================

Run 059's worst paths are gone: the 42 buffers and the route leave them with
margin. The 11 misses are new, from writer 1's event_hot[18] to the queue
table's sch_q_ready and update_valid. Their slow stages are two buffers of the
placement's repair, a buf_1 driving 295 fF in 1.34 ns and a buf_2 driving
431 fF in 1.17 ns. Routed again, those nets came out 124 and 162 fF longer
than in run 059 (net55205, net55204), with the same pins. Of the 11,818 nets
over 60 fF in both layouts, 37 grew by more than 20% and 19 shrank by as much.
Sizing left those buffers alone, since it works only on paths under its
0.03 ns margin, and the buffer rule leaves buffers to sizing.

The load miss is bank 2's SRAM output A_DOUT[44], at 64.49 fF against 64 fF,
which run 059's layout passed. The ECO's electrical repair is off, since it
buffers nets for antenna diodes that the resizer counts as fanout.

4 Third pass
============

A third pass on run 060's routes (run 061) was started at commit 2fa648a with
the electrical repair on, set_max_fanout 1000 on the design and a 10% load
margin. It found 162 fanout violations and buffered 171 nets (259 cells),
since the library's limit of 8 still holds on each pin, and was stopped in its
repair. Commit b588f0b turns the electrical repair off again, and the pass was
started once more at that commit with sizing alone (21 slow stages buffered,
5 cells resized). It was stopped in its first route iteration, since no
sign-off could follow it in the time left. The load miss needs a repair that
it does not run.

5 Open
======

* Setup misses on 11 endpoints, and the route laid again moves a few long
  nets by more than 100 fF, so each pass can open new misses.
* One SRAM output is 0.49 fF over its load limit.
* The clock-tree check fails (skew 0.641 ns, shift insertion).
* The full-cell goals stay open.
