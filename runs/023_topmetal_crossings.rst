.. ============================================================================
.. 023_topmetal_crossings.rst  Nets round row N, TopMetal1 capacity, the ECO
.. ============================================================================

=========================================================
Runs 023 to 027: nets round row N, and the ECO's routing
=========================================================

1 Setup
=======

Run 023 was ``make signoff`` at 12 threads on a clean clone of commit
673a4b9. Its global route ended as run 020's did, figure for figure (58
overflows, clk_core -3.809 ns in the stage's report), which shows that a run
repeats at a fixed thread count. It was stopped at the start of detailed
routing, once the trials of run 025 had found the cause of the setup misses.

Runs 024 and 026 were the ECO of the working tree on run 020's routed
database, at 4 threads. Run 025 is a set of global-route trials on run 020's
database of the routing stage, at one thread. Run 027 is ``make signoff`` at
12 threads on a clean clone of commit 1675ac9, which gives global routing the
third TopMetal1 track.

2 Where sign-off's setup misses come from
=========================================

Sign-off of run 020's layout (run 022) missed setup by 5.048 ns at the slow
corner. The worst path runs from ``g_reader[0].egress_reader.spare_valid``
through a two-pin net that joins an ``sg13g2_o21ai_1`` in the north band at
(3,439.7, 729.5) um to its load in the spine at (3,436.8, 446.0) um. Its
half perimeter is 286 um. Its route is 2,331 um long: it climbs to Metal5 in
the north band, runs east along y 824 to 831 um beyond the end of bank 3, goes
down through the opening east of row N at x 4,260 to 4,305 um, and comes back
west along y 450 um. The flow's extraction gives it 453 fF, and sign-off's
SPEF, whose unit of capacitance is 1.12 pF at the slow corner, 508 fF. On that
load the gate's output slews at 7.6 ns.

Across the routed layout, 356 nets are longer than twice their half
perimeter plus 200 um. Together they carry 410 mm of the 9,189 mm of signal
wire, and 254 of them have pins on both sides of row N. The routed wires that
cross the middle of row N (y 610 um) are counted below by where they cross.

==========================  ======  ======  =========  =====
Crossing of row N           Metal2  Metal4  TopMetal1  Total
==========================  ======  ======  =========  =====
west of bank 0              41      137     13         191
channel bank 0 to bank 1    41      115     11         167
channel bank 1 to link 0    38      112     7          157
channel link 0 to bank 2    35      122     11         168
channel bank 2 to bank 3    41      120     14         176
opening east of bank 3      366     842     65         1,278
over a bank                 0       0       2          2
==========================  ======  ======  =========  =====

So no net crosses over a bank, although only the SRAMs' Metal1 to Metal4 are
obstructed and TopMetal1, which runs north and south, is free over them
but for the grid's stripes.

3 Global-route trials (run 025)
===============================

Each trial read run 020's database of the routing stage, cleared its guides
and routed it globally again with the flow's layer derating, at one thread.
Guides that cross bank 3 on TopMetal1 were counted, and clk_core was read
at the slow corner with ``estimate_parasitics -global_routing``.

=======================================  =========  ========  =======  ========  ======
Trial                                    Crossings  Overflow  Wire mm  clk_core  Time
                                         of bank 3                     WNS ns
=======================================  =========  ========  =======  ========  ======
one pass, no extra iterations            160        5,771     12,162   not read  16 s
30 extra iterations, as the flow         0          54        13,213   not read  25 min
same, 10% of the nets critical           0          54        13,213   -3.187    24 min
30 extra iterations, TopMetal1 not       69         0         12,566   -1.067    10 min
derated
=======================================  =========  ========  =======  ========  ======

At a gcell of 7.2 um TopMetal1 has three tracks, and the derating of 0.15
left two. The first pass sends 160 guides over bank 3, and the negotiation
that follows moves every one of them round the east end of the row. With
the third track the crossings stay, the overflow goes, and the three nets of
the worst paths get guides of 446, 1,541 and 785 um in place of 2,945, 2,786
and 2,830 um. The timing read of the second trial was lost to an error in
the trial's script, and the third trial, whose guides are the same to the
micron, stands for it. Commit 1675ac9 takes the derating of TopMetal1 to 0.

The TopMetal1 tracks lie 2.28 um apart, while a wire is 1.64 um wide and
needs 1.64 um of space, so the router cannot use two neighbouring tracks.
Three tracks in 7.2 um are therefore more than the layer holds where many
nets cross side by side. Detailed routing of run 027 is the test of that.

4 The ECO
=========

Run 021 read clk_core at +1.701 ns after ``extract_parasitics``. That figure
was timing without wires: the command extracts into the database and
annotates no corner, so the ECO's timing used none of the 9,189 mm. The ECO
now writes the SPEF and reads it back at each corner, with capacitance scaled
as sign-off's SPEF scales it (1.12 at the slow corner, 0.88 at the fast one).
Run 024 then read clk_core at -4.643 ns before the repair (3,378 endpoints),
against sign-off's -5.048 ns for the same layout, and hold at the fast corner
at -0.037 ns on 5 endpoints. The electrical repair resized 112 cells and
added 34 buffers, and setup repair by sizing and pin swaps brought the
estimate to -1.948 ns. Hold repair added 37 buffers.

The router's refusal of its own wires (DRT-1010 in run 021) comes from the
way it reads a stored wire: where a path turns and the point after the turn
carries a wire extension, it joins the segment before the turn with the one
after it. All 80 nets that it refused in run 021 are among the 3,595 nets of
run 020's layout that have such a point, and none of the 119,042 nets has a
stored segment that is really oblique. The ECO removes the wiring of those
nets as well, so that the router lays it again. Run 024 passed the point
where run 021 had stopped.

Its detailed route then had 474,903 violations at 30% of its first
iteration and 927,035 at 60%, where the routing stage's own first iteration
had 8,528 and 16,943. It was stopped. Its track assignment had handled
1,033,699 wires in its first pass, against 1,033,132 in the routing stage,
so the router routed every
net again: each net of the layout still has its guides from the routing
stage, and the router routes every net that has guides, over the wires that
the net already has. The ECO now clears the guides of every net that keeps
its wires (run 026).

Run 026 repeated run 024 with the guides cleared. Its track assignment took
50,999 wires, and its first iteration still had 476,745 violations at 30%,
so the guides were not the cause, and it was stopped too. A detailed route
of run 020's database without any change, started to read the kinds of
those violations, was stopped before its first iteration ended, so that
run 027 and the CI dry run had the cores. Why the router finds so many
violations in a layout that it wrote itself is not known, and the ECO has
not yet routed a layout.

5 Release run 027
=================

Run 027 took commit 1675ac9 from the RTL to GDS in 2 hours 42 minutes and
through the whole sign-off and the project's own checks in 3 hours 41
minutes. Up to the tree stage it equals runs 020 and 023 (clk_core -0.133 ns
after the tree's repair). Global routing took 9 minutes (the stage 20, with
pin access) and ended with no overflow::

   TopMetal1         292079         34345           11.76%             0 /  0 /  0
   Total          3268241       1356816           41.52%             0 /  0 /  0

Its clock report read clk_core at -2.164 ns (309 endpoints, TNS -87.3 ns)
where run 020's read -3.809 ns (1,870 endpoints, TNS -3,365 ns). Detailed
routing took 100 minutes at 12 threads, while a CI dry run and the stopped
detailed route above shared the machine, and its violations fell as below.

=========  ==========  ==========
Iteration  Run 020     Run 027
=========  ==========  ==========
0          52,329      52,030
1          11,402      11,196
2          9,962       9,496
3          810         708
5          308         141
10         75          58
19         5           5
=========  ==========  ==========

The five violations left are shorts between ``sch_q_ready`` nets at x 3,949
to 3,960 um and y 48 to 58 um, over the south edge of bank 7, as in run
020. Sign-off of run 027 against run 022 (run 020's layout, renamed):

===========  ==============================================  ==============================
Check        Run 027                                         Run 022
===========  ==============================================  ==============================
rtl, equiv,  pass (the pending rows of run 020 are now       pass
structure,   stale and were removed)
crossings,
gatesim,
parasitics
power, ir    110.8 mW, 0.116% drop on VDD, 0.094% on VSS     112.1 mW, 0.116%, 0.101%
setup        -3.546 ns slow (2,045 endpoints), +1.189 ns     -5.048 ns slow (3,942),
             typical, +2.274 ns fast                         -0.345 ns typical
hold         -0.129 ns fast (15 endpoints), -0.220 ns slow   -0.179 ns fast (86)
             (3); shift mode -2.961 ns slow (1,055)          shift -3.258 ns (998)
electrical   257 pins over slew (worst 5.254 ns), 79 over    750 over slew (7.92 ns),
             load (701.5 fF), slow corner                    237 over load
clocks       clock slew 384 ps typical (24 pins), shift      426 ps (42 pins), 2.408 ns
             port skew 2.361 ns
antenna      425 nets over 200 (worst 8,296.47, scan_mode)   461 nets (worst 2,263.62)
routing      5 shorts under bank 7                           5 violations, same place
lvs          1 short (three sch_q_ready nets)                2 shorts, same place
drc          main rules: no marker                           3 TM1.b markers
wire         9,907 mm                                        10,406 mm
===========  ==============================================  ==============================

The worst setup path of run 027 starts at a group's FIFO read pointer
(``g_group[1].ingress_fifo.rd_select[3]``) and ends at bank 3's last-word
register. The own checks ran on run 027's layout: scan shift passed all
eight chains (2,145 to 3,091 registers), the four-state simulation found no
unknown control output, the outline (51.9%, 4.0:1) and TopMetal2 checks
passed, and clock slew is not applicable. The clock check failed on
clk_core at the slow corner (2.836 to 3.692 ns, skew 0.857 ns) and on every
clock in shift mode at the slow corner, where latency counts from clk_scan.
The reset check passed in func mode and failed on removal in shift mode at
the fast corner (-0.004 ns from rst_core_n, -0.051 ns from rst_pga_n,
-0.011 ns from rst_pgb_n).

6 Open
======

Setup still misses by 3.5 ns at the slow corner, and slew and load by far on
a few hundred pins, none of which the tree stage's repair saw before
routing. The ECO, which repairs them on the routed layout with sign-off's
parasitics, reads the layout correctly now but cannot route it (section 4).
Repair at global routing (the flow's incremental repair, left off since run
013) is the other way, now that global routing itself takes 9 minutes. The
scheduler pins under bank 7 need a place from which they reach a channel.
