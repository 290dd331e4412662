.. ============================================================================
.. 044_release_routes_and_route_repair.rst  Release run 044, repair trials
.. ============================================================================

===========================================================================
Runs 044 to 048: release run 044 after global routing, repair at the routes
===========================================================================

1 Release run 044 after global routing
======================================

Run 044 is the release run of commit 6a29e6a (record 042 gives its stages up
to global routing). Its detailed route was started again from the saved
global-route database with ``make signoff NUM_CORES=12 THREADS=12`` in the
same clone. The router ran its twenty iterations in 1 hour 56 minutes and
left 4 violations:

.. code-block:: text

   iteration   0       1      2      3     ...  12   ...  20
   violations  58752   12371  11093  1039  ...  50   ...  4

The first antenna round found 460 nets over the ratio and routed the block
again. Its route stood at 111 violations after its iteration 15 when the
session ended. The detailed route before the round is saved
(``5_2_route_round0.odb``), and ``make route-resume`` continues from the
newest saved round.

2 Where the global routes lose time (run 044)
=============================================

Read alone on run 044's global-route database, with the parasitics loaded
before the SDC, 124 endpoints fail setup at the slow corner. They fall into
these classes:

=============================================================  =========  ========
Start to end                                                   Endpoints  Worst ns
=============================================================  =========  ========
Reader lookup_queue to the reader's count, last, aborted,      59         -0.611
state, has_next and open_tail registers
sch_deq_queue ports to the queue table's pending_queue and     28         -1.101
sch_q_ready registers
Reader pick_valid and the mapper's choice_bank to the          16         -0.695
readers' pick registers and the mapper's choice_bank
Free maps' pending registers to their first_slot registers     15         -0.296
Others                                                         6          -0.068
=============================================================  =========  ========

The worst path carries the rebuffer chain of design review F12 (section 3).
The reader paths cross SRAM row N twice. On the path from reader 0's
lookup_queue[4], the buffer place55702 (sg13g2_buf_1, north of bank 3 at
3,849, 754 um) drives eight gates of the queue table's lookup south of the
bank, at 3,766 to 3,855 um and 410 to 455 um. The net's half perimeter is
432 um, but its guides run west over the bank to the channel between banks
2 and 3 (x 3,139 to 3,161 um), down the channel and back east, and the net
carries 379 fF of wire. The buffer's output slews at 2.52 ns and the stage
takes 1.97 ns. The path from reader 1's pick_valid to reader 0's read_bank[1]
runs from the readers, north of the row at about 3,500, 1,000 um, to the
mapper's read grant south of it at 2,650 to 2,860 um and 410 to 430 um, and
back. The net of place47372 on that path has a half perimeter of 1,469 um
and 629 fF of wire.

Counted as in design review F9, 1,260 nets cross row N on run 044's global
routes, and 234 of them run more than 100 um beyond their pins to the east or
west, 62 mm in all (run 034: 277 of 1,268, 86 mm).

3 The rebuffer chains (runs 045, 046 and 048)
=============================================

The stock setup repair at global routing buffered one net of run 044, the
output of the port buffer wire24850 (sch_deq_queue[4], five loads), 30
times. Each new buffer went in front of the last, between the port buffer's
net and the branch to pending_queue[4], and all 30 lie within 63 x 41 um
beside that register. The branch became the stage's worst path (-1.101 ns).
The tree stage's repair had left a chain of 14 single-load buffers within
12 x 23 um in the same way, ahead of place46010. Three ways of dealing with
the chains were tried on run 044's tree database, in the global-route stage
at 2 or 3 threads:

================================================  ==============  ==============
Trial                                             Before          After
================================================  ==============  ==============
Run 045: stock setup repair by sizing and pin     -1.164 (run     -1.863, TNS
swaps only (no buffering), stock stage            044)            -301.2
Run 046: every cell of the chains of 15 and 14    -0.577, TNS     -2.279, TNS
removed after the stock repair                    -65.1           -178.6
Run 048: each chain cut to its last buffer (27    -0.577, TNS     -1.408, TNS
cells), then the two sizing passes of run 047     -65.1           -122.9, then
                                                                  -1.099, TNS
                                                                  -40.2
================================================  ==============  ==============

Slack is the worst at the slow corner after the step's incremental route, in
ns, and TNS sums every failing endpoint of the three clocks. Without
buffering, the stock repair left reader 1's read_bank[1] at -2.294 ns where
run 044's had reached -1.211 ns, so the buffering does real work on the long
nets. Removing the chains, whole or down to their last buffer, joins their
input to the net before them. That net, the port buffer's in run 044, is
then routed again, and both trials read far worse after that route than
before the removal. Runs 046 and 048 were stopped, and the chains stay in
the flow. ``remove_buffers`` worked in the stage's own session when it ran
ahead of the hook's first incremental route, where inside one it had crashed
(design review F12).

4 Margins and a second sizing pass (run 047)
============================================

The stock design repair at global routing works to the Liberty limits
themselves, and sign-off of run 037 found 7 SRAM inputs over their slew
limit and 31 pins over their capacitance limit. Run 046 gave that repair a
margin of 20% under both limits. It added 457 buffers on 453 nets where run
044's added 151 on 156, and took setup before the timing repair from -2.808
ns on 3,436 endpoints to -2.208 ns on 3,110. After the stock timing repair
and its route the stage read -0.577 ns, where run 044's read -1.164 ns.

Run 047 kept the margin and no chain removal, ran the sizing pass twice and
repaired slew and load once more after the shift hold cells, in the working
tree of commit 8e902f8 with extra reports, at 3 threads. That last design
repair stopped the stage with EST-0104 (inconsistent parasitics state)
inside an incremental route, and the repeat at 6 threads, which ran it ahead
of the route as the stock stage does, stopped the same way. The repeat
equalled the first attempt figure for figure up to that point. Commit
3dc9748 takes the step out, so the stage ends after the shift hold repair.
Each step is read after its own incremental route:

========================  ============  ========  ==========  ==========
Step                      Setup, slow   TNS       Slew pins   Load pins
========================  ============  ========  ==========  ==========
Stock repair              -0.577        -65.1     19          1
Sizing pass 1             -0.396        -4.4      not read    not read
Sizing pass 2             -0.266        -3.8      not read    not read
Shift hold                -0.266        -3.8      27          1
Design repair             stopped       -         -           -
========================  ============  ========  ==========  ==========

Each sizing pass ended better than its route then read it: -0.330 ns before
the route of pass 1 and -0.198 ns before that of pass 2. The shift hold
repair took the fast corner from -0.224 ns on 384 endpoints to -0.074 ns on
1, with 1,057 cells. The incremental routes after both sizing passes and
after the shift hold cells ended with congestion (GRT-0115), where run 044's
had none. The last report names one gcell, at 3,953, 1,073 um, with 21
horizontal wires on 20 tracks.
The slew misses after the shift hold cells are counted against the Liberty
limits, without the margin, on the global routes.

5 Not run
=========

No layout of these scripts has been routed in detail, extracted or signed
off. Runs 045, 046 and 048 were stopped after the step that decided them. The
margin was not tried apart from the second sizing pass, and a third sizing
pass was not tried. Why the design repair after the shift hold cells finds
the parasitics inconsistent was not found, so their 27 slew misses at the
global routes are left to the detailed route and sign-off.

Release run 049 is ``make signoff NUM_CORES=8 THREADS=8`` on a clean clone of
commit 3dc9748, started at the end of the session. Its placement equals,
to the checksum of the resized database, that of a first start from commit
8e902f8, which was stopped when the last design repair was found to fail.
It was in its tree stage when the session ended, and its stages are saved
in the clone.
