.. ============================================================================
.. 037_fitted_wire_values.rst  Estimates on fitted wire values
.. ============================================================================

==============================================================
Runs 037 and 038: estimates on fitted wire values, slew target
==============================================================

1 Cause
=======

Run 036 read -1.045 ns at the slow corner after the repair at global routing
and -2.112 ns on its routed layout, extracted with OpenRCX at sign-off's
scales (-2.057 ns at sign-off). Its routed wire is as long as its global
routes (routed over guide length, median 1.014, 90th percentile 1.055 over
the nets longer than 100 um), so the routes were not the cause. The
estimate's wire values were. The kit's values, against a least-squares fit
to the extraction of run 036's 117,387 routed nets, are:

==========  ==================  ==================  ===============  ===============
Layer       Kit, fF/um          Fitted, fF/um       Kit, ohm/um      Fitted, ohm/um
==========  ==================  ==================  ===============  ===============
Metal2      0.169               0.153               2.54             0.439
Metal3      0.183               0.173               1.54             0.440
Metal4      0.166               0.194               0.63             0.436
Metal5      0.086               0.191               0.68             0.440
TopMetal1   none                0.127               none             0.009
Via1-4      none                folded in           2 ohm            20 ohm
==========  ==================  ==================  ===============  ===============

Metal5 carries most long nets and most clock wire, at less than half its
extracted capacitance in the estimate, so both the repair and the tree's
balance worked on wires that were too light.

2 Fix
=====

``make layer-rc`` extracts a routed database, measures each net's routed
wire per layer and its vias per cut layer, and fits the values above into
``flow/layer_rc.tcl``, which the flow's estimates read with sign-off's
capacitance scale per corner. The setup margin at global routing went from
0.3 to 0.1 ns, since the fitted values read slightly worse than the
extraction on the same routes (-2.498 ns against -2.112 ns on run 036's).

Run 037 is commit 44688ae from run 036's placement: tree stage, global route
and detailed route, extracted before antenna repair and then stopped. Run 038
is commit b607006, which adds a slew target of 0.7 ns to the repairs from the
tree stage on, from the same placement.

3 Results
=========

Setup at the slow corner in ns, with the failing endpoints in parentheses:

==========================  ==================  ==================  ==================
Reading                     Run 036             Run 037             Run 038
==========================  ==================  ==================  ==================
Tree stage, clk_core        -0.312 (89)         -0.248 (22)         -0.216 (20)
Tree stage, clk_pga         +0.037              -0.270 (2)          -0.241 (2)
Global route, clk_core      -1.045 (62)         -1.163 (571)        -0.985 (748)
Global route, TNS           -17.9 (all clocks)  -126.2              -221.4
Global route, clk_pga       -0.006 (2)          -0.741 (149)        -0.596 (4)
Global route, clk_pgb       -0.066 (8)          -0.523 (160)        -0.519 (2)
Global route, overflow      0                   0                   460
Routed, clk_core            -2.112 (2,164)      -1.418 (268)        not routed
Routed, TNS                 -1,259.7            -63.0               not routed
Routed, hold at fast        -0.132 (61)         -0.022 (2)          not routed
Routed, core spread         0.697               0.544               not routed
==========================  ==================  ==================  ==================

Run 037's detailed route ended with no violation after 16 iterations in 131
minutes at 8 threads. Its global route read the core tree's spread as 0.543
ns and the routes gave 0.544 ns. Its worst routed path is the worst path of
its global route:

.. code-block:: text

   7  0.135  0.856  0.935  3.358 ^ g_writer[1].cell_writer.event_hot[30]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   8  0.230  0.734  0.828  4.186 ^ place54790/X (sg13g2_buf_2)
   7  0.232  1.468  1.359  5.545 ^ place54789/X (sg13g2_buf_1)
   8  0.177  1.115  1.298  6.843 ^ place54788/X (sg13g2_buf_1)

The placement's buffer tree under a size-1 register keeps size-1 buffers on
0.2 pF, which the kit's slew limit of 2.5 ns allows. Run 038's slew target
of 0.7 ns inserted 3,795 buffers and resized 3,016 cells at the tree stage.
At its global route the design repair took 39 minutes (855 resized, 761
buffers), and the timing repair began at -2.968 ns on 2,225 endpoints, where
run 037's had begun at -2.561 ns on 3,331, and stood at -1.096 ns on
queue_table.g_entry[61] for most of its 59 minutes. The stage ended at
-0.985 ns with more failing endpoints and a larger TNS than run 037, and its
first global route left 460 overflows after 30 extra iterations, where run
037's left none. The global-route stage took about 2 hours 20 minutes
against about 50 minutes for run 037. The slew target therefore moves the
worst slack but not the total, and costs routing resources. It is judged
again on run 038's detailed routes.

4 Not run
=========

Neither run reached antenna repair, GDS or sign-off here. Run 037 was
stopped after its detailed route and later finished and signed off from its
saved round-0 database (record 039). Run 038 was in its detailed route, begun
with the 460 overflows of its global route, at the end of the session, and
was not routed further.

A repair of hold in scan shift on the global routes was tried on run 037's
tree-stage database, as a hook after the stage's own repair. Its child
sessions read a copy of the database written in the middle of the stage,
and their estimate stopped with EST-0005 (run global_route before estimating
parasitics for global routing). The same error came from a copy written by
a session that had read run 038's saved global-route database, whose own
estimate from the routes worked, so the child sessions cannot yet read the
routes from a copy. The trial gave no figure and the hook is not in the
flow.
