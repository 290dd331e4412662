.. ============================================================================
.. 042_eco_rounds_and_route_shift_hold.rst  ECO rounds, shift hold at routing
.. ============================================================================

=====================================================================
Runs 042 and 043: ECO with neighbour rounds, shift hold at routing
=====================================================================

1 ECO on run 037's final routes (run 042)
=========================================

Run 042 is ``make -o route eco NUM_CORES=7`` of commit 6a818e7, with the
shift hold sessions of commit fe93be0 (design review, F17), on run 037's
routed layout after its three antenna rounds. The repair on the extraction
of the routes gave:

==========================  ==================  ==================
Step                        Before              After
==========================  ==================  ==================
Setup, slow (sizing)        -1.481 (263)        -0.013 (1)
Hold, fast                  -0.028 (1)          +0.050
Shift hold, fast            -0.263 (367)        -0.031 (1)
Shift hold, slow            -0.165 (18)         +0.156
==========================  ==================  ==================

The sizing resized 495 cells and swapped pins on 74. The design repair
added 213 buffers on 173 nets, for 6 slew, 39 load and 131 fanout misses.
The fanout misses count the antenna diodes as loads, which sign-off does not
(its fanout check of run 037 passes at 8), so most of those buffers were not
needed. Hold took 53 buffers and shift hold 985 cells. The ECO then routed
5,676 nets again. The first route (four iterations) and the first round on
the neighbours in its violations gave:

.. code-block:: text

   first route    33994  3470  2898  1678
   round 1        16278  2713  2433  1872  1696  1692  1683  1682  1680  1678 ...

Round 1 routed again 1,370 of the 1,372 nets that the report names (711 of
them given the routing stage's guides) and ended with a report identical to
the first, byte for byte. The second round would have found every net with
guides already, so the run was stopped. The ECO's script now ends its
rounds when one leaves as many violations as it found, and saves the
database before its first route (``eco_placed.odb``) for trials of the route
alone.

The first route's 1,678 violations are 1,475 shorts and 203 spacing
violations, 1,502 of them on Metal2. Run 039's routed database, whose
report had the same first violations, shows where they lie. 787 of its 1,200
Metal2 violations overlap one of 346 sg13g2_dlygate4sd3_1 delay cells that
the ECO added (hold63682 to hold64776). In the first case the pin access via
of hold64517/A sits at x = 182.88 um, y = 1,090.20 um, on the Metal2 track
where the net scan_en_tree_tap_0_0_279_out runs from the SCE pin of a flop in
the row above (y = 1,094.52 um) down to its Metal3 segment (y = 1,086.96 um).
The router gives both nets the same tracks again when
both are routed again. The ECO's route of about a thousand delay cells placed
into routed rows therefore does not end, and the shift hold that they repair
has to be repaired before detailed routing.

2 Shift hold at global routing (run 043)
========================================

The tree stage repairs shift hold on placement estimates, and run 037's
tree met it. The sizing pass of the global-route stage then speeds up paths
that only the functional constraints check there, and run 037 signed off at
-0.263 ns on 366 endpoints. The global-route hook therefore repeats the tree
stage's shift hold repair after the sizing pass (commit 6a29e6a): the same
one-corner child sessions, on SPEF that ``estimate_parasitics
-global_routing -spef_file`` writes for each corner, inside an incremental
route. The incremental route of the sizing pass now starts before it, so
that the nets of resized cells and of new hold buffers are routed again.

Run 043 is that stage (``make grt NUM_CORES=7``) on run 041's tree database
(58 minutes, 19 of them in the hook):

==========================  ==================  ==================
Global-route stage          Run 041             Run 043
==========================  ==================  ==================
clk_core                    -0.883 (38)         -0.883 (38)
clk_core TNS                -4.6                -4.6
clk_pga                     +0.102              +0.100
clk_pgb                     -0.020 (2)          -0.020 (2)
Hold, fast                  +0.050              +0.050
Shift hold, fast            not read            -0.224 (384) to -0.064 (1)
Shift hold, slow            not read            +0.024 to +0.208
Cells added in the hook     1                   1,059
==========================  ==================  ==================

The repair kept the 26,796 nets within 1.0 ns of functional setup slack as
they were, so the functional figures did not move. The shift hold misses of
run 037 are therefore present at global routing and repaired there, ahead of
the detailed route that takes their cells with the rest. Run 043 was not
routed further, since release run 044 (commit 6a29e6a, a clean clone) runs
the same stage on its own tree.

3 Release run 044 to global routing
===================================

Run 044 is ``make signoff NUM_CORES=8 THREADS=8`` on a clean clone of commit
6a29e6a, started beside the other runs. Its tree stage reads the same functional figures as run
037's tree (clk_core -0.248 ns on 22 endpoints), and its shift hold repair,
which now reads the parasitics before the SDC, found -0.076 ns on 26
endpoints at the fast corner where run 037's had found -0.048 ns on 25, and
added 322 cells (292). The global-route stage took 66 minutes at 8 threads:

==========================  ==================  ==================
Global-route stage          Run 043             Run 044
==========================  ==================  ==================
clk_core                    -0.883 (38)         -1.035 (111)
clk_core TNS                -4.6                -25.2
clk_pga                     +0.100              -0.026 (1)
clk_pgb                     -0.020 (2)          +0.001
Hold, fast                  +0.050              +0.051
Shift hold, fast            -0.224 (384) to     -0.224 (381) to
                            -0.064 (1)          -0.062 (1)
Overflow                    0                   0
clk_core spread, slow       0.543               0.541
==========================  ==================  ==================

The stock repair of run 044 found 3,436 failing endpoints where run 043's
found 3,331 on the tree of run 037, and the sizing pass resized 890 cells
(796). The two trees differ in their shift hold cells (322 against 292), and
no other cause of the 0.15 ns between the stages was looked for. Its
detailed route was started and was still running at the end of the session.

Read alone on the stage's database, with the parasitics of the global routes
loaded before the SDC, the worst path runs from the port sch_deq_queue[4] to
queue_table.pending_queue[4] through a chain of 30 rebuffer cells with one
load each, which the stock repair strung there (design review, F12):

.. code-block:: text

   4.300    7.022 ^ input external delay
   0.230    7.417 ^ wire24850/X (sg13g2_buf_16)
   0.693    8.109 ^ rebuffer63494/X (sg13g2_buf_16)
   ...                  (28 more rebuffer cells, sg13g2_buf_16 to buf_1)
   0.132   11.827 ^ rebuffer63460/X (sg13g2_buf_8)
                 -1.101   slack (VIOLATED)

The next paths, from reader 1's pick_valid to reader 0's read_bank[1]
(-0.695 ns, 34 stages) and from reader 0's lookup_queue[4] to its count
registers (-0.611 ns), carry no rebuffer cell. The session reads that path
at -1.101 ns where the stage, which read the SDC before the parasitics, reads
-1.035 ns, since it starts at a port whose budget counts from the clock pin
that the SDC picks (F17).

4 Not run
=========

Run 042's layout was not written, extracted or signed off. Run 043 stopped at
global routing, and run 044 had not finished its detailed route. None of
them shows how much of the setup miss at global routing (-0.883 ns and
-1.035 ns) is left after detailed routing and extraction.
