.. ============================================================================
.. physical.rst  Floorplan, clocks, power grid and scan of the block
.. ============================================================================

=============================
KAHAYAN-SBM Physical Design
=============================

-----------
1 Floorplan
-----------

KAHAYAN-SBM is built flat in IHP SG13G2 with ORFS. The core is four times as
long as it is high and holds five bands from north to south: the group band,
SRAM row N, the spine, SRAM row S and the south band. The MAC row abuts the
north edge and the egress scheduler the south edge, so data enters and leaves
the group band from the north and the core logic in the spine reaches both
bank rows through their pin edges.

1.1 Core size
=============

Starting utilization is the standard cell area over the core area less the
macro area, and the specification sets it to 52%. The outline was sized at
the RTL freeze from the synthesised netlist as the floorplan holds it:
without the synthesis buffers, with every flip-flop counted as its scan twin
(63.5 um2 against 49.0 um2) and with one tie cell for each tied pin. Since
then the flow takes it as a fixed figure, and the outline check reports the
starting utilization of each run. The derivation from run 027's synthesis is
given below.

=================================  ==============  ===========================================
Item                               Value           Source
=================================  ==============  ===========================================
Logic cells                        1.568 mm2       flow synthesis, no buffers
Scan registers                     0.304 mm2       20,967 registers at +14.5 um2
Tie cells                          0.081 mm2       11,111 tied pins at 7.26 um2
Standard cells at the floorplan    1.953 mm2       sum of the above
Free area at 52%                   3.755 mm2       1.953 / 0.52
Macros                             1.378 mm2       8 x 784.48 x 191.34 + 2 x 402.61 x 219.77
Core area                          5.134 mm2       free area plus macros
Core height                        1,134.00 um     sqrt(5.134 / 4), rounded up to 300 rows of 3.78 um
Core width                         4,536.00 um     4 x height, rounded up to 9,450 sites of 0.48 um
=================================  ==============  ===========================================

The floorplan database then reads 51.9%. The die adds 10.08 um on the east
and west and 7.56 um on the north and south for the pins, so it is
4,556.16 x 1,149.12 um (5,235,575 um2).

Of the 11,111 tied pins, 9,157 are the reset pins of registers without a
reset, since every register of the kit has one, and 1,954 are SRAM test and
delay pins. The floorplan gives each tied pin a cell of its own. After global
placement, tied pins within 40 um of each other share one cell up to the
fanout limit of eight, which on run 027's placement leaves 3,264 cells and
frees about 57,000 um2.

1.2 Bands
=========

The south band is 30.24 um (8 rows) for the scheduler port registers, which
leaves 687.06 um between it and the two SRAM rows. The north band takes 60%
of that height and the spine the rest. The share follows the placed cells:
the group logic, with the FIFOs that both sides use, and the core logic that
the placer draws towards them hold 58% to 60% of the placed area in every
run so far. The bands are listed below with their free area.

============  ==========  ==============================================  ==============
Band          Height um   Contents                                        Free area mm2
============  ==========  ==============================================  ==============
North         413.46      group A west, group B east                      1.808
Row N         191.34      banks 0-1, link RAM 0, banks 2-3 (R0)           0.164
Spine         273.60      bank ports, writers, mapper, free maps, link    1.204
                          control, queue table, readers, configuration
Row S         191.34      banks 4-5, link RAM 1, banks 6-7 (MX)           0.164
South         30.24       scheduler port registers, clock root, reset     0.122
                          synchronizer
============  ==========  ==============================================  ==============

In row S a channel is (4,536.00 - 4 x 784.48 - 402.61) / 6 = 165.91 um wide,
at each end and between the macros. Row N takes 500 um from its six channels
and leaves them at its east end, so its channels are 82.58 um wide and the
row is open for 583.04 um east of bank 3 (x 3,963.04 to 4,546.08 um). The
placer spreads the queue table over the north band and the spine at the east
end. With equal channels its wires crossed row N over banks 2 and 3, where
only TopMetal1 runs north and south, and global routing left 347 to 368
overflows there (runs 013 to 019). The opening moves the row's crossing
capacity to that spot without adding any, and it moves link RAM 0 250 um
west of link RAM 1 (record 019).

1.3 Macros
==========

The ten SRAMs are placed by ``flow/scripts/floorplan.tcl``, which finds them
by master and takes their number from the first index in the instance name.
Banks 0 to 3 and link RAM 0 form row N in R0, and banks 4 to 7 and link RAM 1
form row S in MX, with each link RAM between the second and third bank of its
row (at x 1,826.40 um in row N and 2,076.48 um in row S). Both rows so
turn their pin edges, which carry every signal pin on Metal2, to the spine,
and the link control sits between the two link RAMs. A link RAM is 28.43 um
taller than a bank and is aligned on the pin edge, so it reaches into the
north and south bands. Every macro is locked.

Every macro has a hard placement keep-out of 40 um on its pin edge and 20 um
on its other edges. A soft blockage of 40 um fills the spine end of each
channel, where the SRAM pins and the channel wiring meet, so that global
placement leaves it free and buffers may still use it.

1.4 Pins
========

Pins are assigned to edge segments by ``flow/scripts/pins.tcl``, and the
placer orders them within their segment. Row S stands 37.8 um above the south
edge, and link RAM 1 9.4 um, so a south pin below a macro has its wires forced
sideways through the south band. Run 027 placed the sch_q_ready pins below
bank 7, and their wires made its five routing shorts and its LVS short. Every
south pin but the core clock therefore faces a channel of row S, 20 um inside
its keep-outs, and the floorplan check fails on a pin below a macro that lies
within 100 um of the pin's edge. The channels are numbered 0 to 5 from the
west, and their places are computed from the core and the SRAM masters as the
floorplan spaces them. The segments are listed below.

========================================  ======  =============================================
Pins                                      Edge    Segment
========================================  ======  =============================================
clk_pga, rst_pga_n, pga_*                 north   west half, 40 um from the corner
clk_pgb, rst_pgb_n, pgb_*                 north   east half, 40 um from the corner
clk_core                                  south   centre, 40 um wide, below link RAM 1
rst_core_n, clk_scan, scan_en, scan_mode  south   channel 3, between link RAM 1 and bank 6
sch_deq_*, sch_free_cells
sch_gate_open, sch_gate_next              south   channel 4, between banks 6 and 7
sch_q_ready                               south   channel 5, west 70%
scan_in, scan_out of chains 0, 1, 4, 5    south   channel 0, 40 um from the corner
scan_in, scan_out of chains 2, 3, 6, 7    south   channel 5, east 25%, 40 um from the corner
========================================  ======  =============================================

The 128 scheduler gate inputs share the 125 um of channel 4, so pins may stand
on neighbouring Metal2 tracks. The core clock alone enters below link RAM 1,
where its trunk starts on TopMetal1 over the macro.

Vertical pins are on Metal2 and the supply pins on TopMetal1. Signals are
routed on Metal2 to TopMetal1. Metal5 runs east to west, so wires between the
bands cross the SRAM rows in the channels on Metal2 and Metal4, or above the
SRAMs on TopMetal1. TopMetal2 is left to the chip.

--------------------
2 Clocks and resets
--------------------

2.1 Clock trunks
================

Each domain clock enters through its own ``sbm_clock_mux``, which selects
clk_scan in test mode. Before the tree builder runs,
``flow/scripts/clock_tree.tcl`` places each clock mux beside its port and
builds a trunk of sg13g2_buf_16 from it. A root buffer at the mux drives a
riser to the centre of the trunk, and the trunk halves its span at each
level, so that every column lies the same wire length from the centre. A
trunk branch longer than 600 um has a repeater at its middle. The trunks are
listed below.

==========  ==========================  =======  ========  ====
Clock       Trunk line                  Columns  Width um  Taps
==========  ==========================  =======  ========  ====
clk_core    spine, y = 365.9 um         8        550       16
clk_pga     north band, y = 900.8 um    2        566       4
clk_pgb     north band, y = 900.8 um    4        410       5
==========  ==========================  =======  ========  ====

The core tree is built whole by ``flow/scripts/core_clock_tree.tcl``, since
the tree builder's fanout-2 trees made a tap's depth follow its sink count (4
to 13 cells between tap and register in run 027) and the balance then padded
every branch to the latest register. Its trunk is six sg13g2_inv_16 stages
from the mux to the eight column nodes. Each tap has the same number of
buffer levels down to its branch nodes, and each branch is one branch buffer,
behind its clock gate on a gated branch, driving leaf buffers of at most eight
registers. The gates are copied for each branch and stand beside their branch
buffer. A gated branch of eight registers or fewer drives its registers from
the branch buffer, so that it has the depth of a free branch. Most branches of
the queue table hold three or four registers, which their leaf buffers had
made the latest registers of the tree. A tap whose fan buffers lie more than
150 um away stands at their centroid behind a riser buffer, because one
buffer driving a long wire to eight fan buffers cost 0.2 ns of wire to the
queue table. Column 7 carries 13 taps on two column nodes, which share its
north taps in turn. The tree builder builds only the group trees. The tree
stage figures are given in section 2.4.

In scan shift every domain runs on clk_scan, and run 027 had the core domain
2.8 ns behind group A at the slow corner. ``flow/scripts/scan_clock.tcl``
gives clk_scan its own leg of sg13g2_buf_16 to each clock mux, and the balance
measures the three domains in shift mode, with the shift SDC in a session of
its own at each corner, and pads the early legs. On run 028's placement the
domains' mean arrivals lie within 0.29 ns at the slow corner and 0.14 ns at
the fast one (0.38 ns and 0.11 ns in run 033).

The core clock port lies below link RAM 1, so its mux stands beside the west
edge of that RAM and the riser climbs the channel to the spine. A group trunk
spans the columns that the group's registers occupy after placement. Each
column has one tap for its sinks north of the middle of SRAM row N and one
for the sinks south of it, so that no tree below a tap crosses a row of
SRAMs. A tap stands on the sink nearest the centroid of its sinks.

The SRAM clock pins of a column hang on an sg13g2_buf_8 of their own, driven
from the same trunk node as the taps. They see the clock about 1 ns ahead of
the registers at their pins, which the bank read path (6.6 ns from clock to
DOUT) gains and the write path, with about 5 ns to spare, loses.

Clock nets above the leaves, the trunks among them, are routed on Metal4 and
Metal5 only (section 2.3).

2.2 Clock gates
===============

A clock gate whose registers lie more than 300 um apart (half perimeter) is
copied once for each region of that size, with at least 16 registers a
region and no region across an SRAM row. Each copy shares the enable and
scan enable of the original and stands on the register nearest the centroid
of its region. The RTL of run 005 has 379 gates and gets 514 copies, most of
them for the ingress FIFO entries, whose 273 registers each spread over the
width of their group.

2.3 Tree builder and balance
============================

The tree builder grows one tree below each tap and each gate
(``clock_tree_synthesis -clk_nets``) with clusters of at most 8 sinks within
60 um, gates clustered alike within 120 um, and buffers every 200 um. The
kit's Liberty limits every net to a fanout of 8, clock nets included. The
builder balances each of these nets on its own, so a gated register arrives
later than a free one by the gate and its tree. It also leaves the root net
of a small tap tree with 16 or 32 loads, which a level of buffers brings back
to 8. The trees are built without non-default rules. The builder's double
spacing on the roots of about a thousand gated trees raised the first
global-route overflow of run 013 from 11,700 to 51,200 gcell edges, most of
it where the queue table crosses SRAM row N at the east end, and global
routing did not converge in 60 extra iterations.

``flow/scripts/clock_balance.tcl`` levels the trees. sg13g2_buf_2 delay
buffers go in front of each branch whose latest register is early, from the
root down, in three passes. Each pass aims at the latest register of the
domain as it stands at the start of the pass, and counts pads of 0.24 ns,
rounded down. That is the delay of a pad in front of an x16 trunk or tap
cell at the slow corner, and a pad in front of a gate or a leaf buffer takes
0.12 ns, so every branch ends within 0.24 ns below the latest register and
none beyond it. A pad takes an x16 input off the net before it, so the
branches above it speed up. With a step of 0.12 ns and the target of the
first pass kept, run 033's core tree was padded to 3.205 ns, 0.18 ns past its
latest register before the balance. The SRAM clock pins are left early.

The balance works on the placement estimate. Balanced on the parasitics of
one global route (run 009), the tree came out worse under the next global
route than balanced on the estimate, because the long clock wires change
layers from one route to the next. The estimate must therefore value a clock
wire as its route will. Clock nets above the leaves are held to Metal4 and
Metal5, whose resistances differ by 8% (0.631 and 0.684 ohm/um), and the
estimate gives every clock net the mean of the kit's values for the two
layers, 0.658 ohm/um and 0.126 fF/um, with the capacitance scaled by corner
as the routes' parasitics are. TopMetal1 is left out, because at about
0.013 ohm/um a trunk branch on it is nearly ideal. The inverters of the core
trunk drive signal nets until the balance, and the estimate gives a signal
net the signal wire of 2.07 ohm/um, so their nets are made clock nets before
the first pass.

``flow/scripts/clock.tcl`` then reads the SDC once more, so that the port
budgets count from the registers' mean clock arrival of the balanced tree,
repairs fanout and slew with the scan controls released, and repairs setup
and hold with a hold margin of 50 ps. Hold in scan shift is repaired last
(section 2.5).

2.4 Clock results
=================

The figures of the scripted trees at the tree stage are listed below, as the clock tree check reads them on the placement
estimate at the slow corner, for run 028's placement and for the placement of
the release run of commit 9bb9471. Routing added 0.2 to 0.3 ns to the core
tree of run 027, so the core tree is built to about 2.8 ns with a skew of
about 0.45 ns at this stage, to keep that margin under its limits.

===============  ===============  ==============  =====  ==============  ==============
Placement        Scripts          clk_core ns     Skew   clk_pga ns      clk_pgb ns
===============  ===============  ==============  =====  ==============  ==============
run 028          run 033          2.882 - 3.205   0.323  2.060 - 2.241   1.835 - 2.014
run 028          balance only     2.644 - 2.914   0.271  1.909 - 2.171   1.723 - 1.966
run 028          current          2.581 - 2.824   0.243  1.909 - 2.171   1.723 - 1.966
9bb9471          9bb9471          2.784 - 3.125   0.340  2.175 - 2.372   1.974 - 2.143
9bb9471          current          2.545 - 2.794   0.249  2.042 - 2.310   1.803 - 2.103
===============  ===============  ==============  =====  ==============  ==============

On run 028's placement the balance of run 033 put 1,842 pads into the core
tree and the current one 838. The fast corner reads 1.405 to 1.628 ns on the
core tree. The group trees end up to 0.24 ns below their latest register too,
so their skews grew from 0.20 and 0.17 ns to 0.27 and 0.30 ns on the release
placement. The stage took 24 to 30 minutes on 2 threads on run 028's
placement and 37 to 41 on the release placement, where reading the
placement's constraints took 6 to 8 minutes, shift hold repair included.

At the tree stage clk_core's worst functional setup path, from
``g_group[0].ingress_fifo.rd_select[0]`` to ``cell_writer.event_hot[35]``,
reads -0.602 ns where run 033 read -0.506 ns, since its launch now comes
0.30 ns after its capture instead of 0.22 ns. On the release placement
clk_core reads -0.423 ns (-0.449 ns with the scripts of 9bb9471) and clk_pga
-0.616 ns on 2 endpoints (-0.363 ns).

Run 034 balanced its tree on the platform's clock wire of 2.49 ohm/um and its
core trunk on the signal wire. Under the stage's own global route every column
of the core tree came about 0.5 ns earlier, except column 3, whose trunk
branch ``clk_core_trunk_2_1_out`` (734 um between its pins) was routed
2,866 um long, down to the south edge of the die below bank 5 and back, and
kept its estimate. The 5,332 clock nets above the leaves were routed 458 mm
long on 401 mm of pin spread, almost all of it on Metal4 (208 mm) and Metal5
(242 mm), and six of them more than twice their pin spread. The table below
gives clk_core on run 034's placement at both corners, with the scripts of
run 034 and with the current ones, at the tree stage and under the stage's
own global route. Setup is clk_core's worst slack at the slow corner as the
clock tree check reads it at the end of the stage.

=========  ============  ==============  =====  ==============  =====  ========
Scripts    Stage         Slow ns         Skew   Fast ns         Skew   Setup ns
=========  ============  ==============  =====  ==============  =====  ========
run 034    tree          2.770 - 3.092   0.321  1.348 - 1.563   0.215  -0.449
run 034    global route  2.045 - 3.074   1.029  0.954 - 1.465   0.511  -3.229
current    tree          1.915 - 2.149   0.234  0.831 - 0.935   0.104  -0.312
current    global route  1.914 - 2.371   0.457  0.865 - 1.119   0.253  -0.505
run 036    global route  1.906 - 2.328   0.422  0.863 - 1.107   0.245  -1.045
run 036    sign-off      2.249 - 2.940   0.691  1.143 - 1.615   0.471  -2.057
run 037    tree          2.176 - 2.412   0.236  0.897 - 1.004   0.107  -0.248
run 037    global route  2.391 - 2.935   0.543  1.091 - 1.408   0.316  -1.163
=========  ============  ==============  =====  ==============  =====  ========

The last row is release run 036, with the same placement and tree scripts and
the shift arrival estimate on the scaled layer values. Its tree stage equals
the current row's, and its repair at global route ended 0.54 ns worse, on
paths that carry the rebuffer chains of design review F12. With the current
scripts the global route left no overflow, where run 034's left 112. On its detailed routes, as the own clock tree
check reads them at sign-off, the core tree spread over 0.691 ns at the slow
corner, against the specification's 0.6 ns. The estimate had read the routes
with the kit's wire values, which give Metal5, the layer of most clock wire,
half its extracted capacitance. With wire values fitted to run 036's
extraction, the same global routes read 2.336 to 3.052 ns, close to the
extraction's 2.260 to 2.957 ns before antenna repair. Run 037 balances on the
fitted values, on run 036's placement: its tree reads 0.236 ns at the tree
stage and 0.543 ns on its global routes, where the clock nets leave the
estimate's Steiner trees.

The routed figures before run 034 are those of run 011, listed below, measured
under a global route of its tree-stage database. Each register's latency is midway
between its early and late arrival, and the SRAM clock pins are not counted.

==========  ======  ======  ======  =========  =========
Clock       Corner  Min ns  Max ns  Spread ns  Limit ns
==========  ======  ======  ======  =========  =========
clk_core    slow    2.235   2.733   0.498      3.0 / 0.6
clk_core    fast    1.030   1.364   0.335
clk_pga     slow    1.923   2.511   0.588      2.7 / 0.5
clk_pga     fast    0.932   1.147   0.215
clk_pgb     slow    1.710   1.956   0.245      2.7 / 0.5
clk_pgb     fast    0.763   0.852   0.088
==========  ======  ======  ======  =========  =========

Every insertion delay and the skews of clk_core and clk_pgb meet their
limits. The skew of clk_pga misses by 88 ps at the slow corner. It is set by
a few gate copies of the ingress FIFO south of SRAM row N that come out early
under the global route, and the other registers of clk_pga lie within
0.29 ns. The SRAM clock pins see the clock at 1.34 to 1.82 ns at the slow
corner. The stock tree of run 006 gave 2.02 to 5.42 ns on the core clock and
1.07 to 2.96 ns on clk_pga. Its gated branches were balanced only coarsely
against the free ones, and one gate drove registers across the whole width
of a group.

2.5 Hold in scan shift
======================

In scan shift every domain runs on clk_scan through its own leg. The shift
constraints time the D pins of the scan flops as well as their scan inputs,
because the kit's sg13g2_sdfrbpq checks D whatever SCE is. The crossings,
which are false paths for hold in functional mode, and the port paths, whose
budgets count from the mean arrival of clk_scan over all three domains, then
miss hold by up to 0.2 ns at the fast corner.

The shift constraints cannot be read in the tree stage's own session over
the functional ones, because OpenSTA keeps a port delay that was set against
a reference pin. ``repair_shift_hold`` in ``flow/scripts/setup.tcl``
therefore writes a copy of the database, and a child session of one corner
(``flow/scripts/shift_arrival.tcl``) reads it with the shift constraints,
repairs hold with a margin of 50 ps and lists the cells and connections that
it changed. The stage then makes the same changes in its own session, where
the functional constraints stay in force. The fast corner is repaired first,
then the slow one, and every figure is read in a session of one corner, as
sign-off reads it. A session with both corners read run 033's tree at
-0.154 ns on 72 endpoints at the fast corner, where the session of that
corner alone read -0.184 ns on 103.

The child does not touch a net with less than 1.0 ns of functional setup
slack, since it sees only the 40 ns shift period and its delay cell
(sg13g2_dlygate4sd3_1) costs about 0.7 ns at the slow corner. Without that
rule the repair of run 033's tree took clk_core's functional setup from
-0.506 to -0.925 ns. The ECO (``flow/scripts/eco.tcl``) calls the same
procedure after its own hold repair, on the extraction of the routed layout.
Tried alone on run 020's routed layout and an earlier extraction of it, which
misses some of its nets, it took 10 minutes and moved shift hold from
-0.754 ns (431) to -0.377 ns (19) at the fast corner and from -2.279 ns (480)
to -0.916 ns (52) at the slow one, with 3,346 cells. Functional setup stayed
at -4.643 ns, but its total went from -6,326 to -6,474 ns, which the ECO's
extraction after routing must confirm or refute.

The figures are listed below for run 028's placement and the release
placement of commit 9bb9471, with the failing endpoints in parentheses.
Shift hold is the worst slack over all endpoints of the mode, and functional
setup and hold are those of the tree stage's session, before and after the
shift repair.

==================  ======  ================  ================  ================  ================
Figure              Corner  Run 028, before   Run 028, after    9bb9471, before   9bb9471, after
==================  ======  ================  ================  ================  ================
Shift hold          fast    -0.148 ns (102)   +0.050 ns (0)     -0.143 ns (230)   +0.050 ns (0)
Shift hold          slow    -0.119 ns (7)     +0.051 ns (0)     -0.176 ns (68)    +0.050 ns (0)
Functional setup    slow    -0.602 ns (161)   -0.602 ns (162)   -0.616 ns (147)   -0.616 ns (147)
Functional setup    fast    +2.448 ns         +2.448 ns         +2.141 ns         +2.141 ns
Functional hold     slow    +0.214 ns         +0.229 ns         +0.194 ns         +0.194 ns
Functional hold     fast    +0.049 ns         +0.050 ns         +0.050 ns         +0.050 ns
==================  ======  ================  ================  ================  ================

On run 028's placement the repair added 698 cells, and the total negative
setup slack at the slow corner went from -59.370 to -59.441 ns. On the
release placement it added 876 cells and left functional setup and hold
exactly as they were. Only the new cells are legalised. Legalising every
cell after the same repair moved their neighbours on functional paths, and
the total negative setup slack of the release placement went from -19.823 to
-25.974 ns.

2.6 Resets
==========

Each domain's reset is released by its own ``sbm_reset_sync``. Every net
that reaches 32 or more asynchronous reset pins through the buffers of
placement is rebuilt by ``flow/scripts/reset_tree.tcl`` before the clock
tree. Those buffers are removed, an sg13g2_buf_16 beside the driver feeds a
trunk of the same shape as the clock trunk of its domain, and each column
ends in a tree of sg13g2_buf_8 and sg13g2_buf_4 with at most 8 loads a
buffer. scan_en and scan_mode get the same tree as the core reset, from their
port buffers. Left to the design repair, scan_mode ran as one TopMetal1 net of
4 mm to 16 gates with an antenna ratio of 8,296 in run 027. The recovery and
removal slack on every asynchronous reset pin of the last layout taken
through sign-off (own check reset-timing of commit fe93be0 on run 037's
layout) is listed below per
domain, mode and reset source. In shift mode every domain runs on clk_scan,
and the reset pins follow the reset ports through the bypassed
synchronizers, so the shift rows count the pins of each reset port (rst_core_n
reaches the core and both groups). A pin can be reached from more than one
source.

==========  ======  ====================  ==========  ===============  ==============
Domain      Mode    Reset source          Reset pins  Recovery (slow)  Removal (fast)
==========  ======  ====================  ==========  ===============  ==============
clk_core    func    core_reset_sync       7,852       +4.406 ns        +1.046 ns
clk_pga     func    group 0 u_core_rst    2,038       +4.076 ns        +0.980 ns
clk_pga     func    group 0 u_group_rst   2,089       +4.206 ns        +0.496 ns
clk_pga     func    group 0 u_port_rst    13          +5.152 ns        +0.500 ns
clk_pgb     func    group 1 u_core_rst    2,038       +4.805 ns        +0.817 ns
clk_pgb     func    group 1 u_group_rst   2,087       +4.569 ns        +0.447 ns
clk_pgb     func    group 1 u_port_rst    13          +6.081 ns        +0.331 ns
clk_scan    shift   rst_core_n            11,934      +22.546 ns       +0.126 ns
clk_scan    shift   rst_pga_n             2,108       +24.455 ns       -0.097 ns
clk_scan    shift   rst_pgb_n             2,106       +24.935 ns       -0.156 ns
==========  ======  ====================  ==========  ===============  ==============

Shift removal misses at the fast corner at both groups' port capture
synchronisers, so it stays open. Sign-off reads -0.146 ns (group 1) and
-0.092 ns (group 0) on the same 4 pins with its own extraction. The port
budgets of both modes count from the register clock pin at the mean clock
arrival, which the SDC picks as it is read. The own check and the flow's
shift hold sessions read the SDC before the parasitics, so the pin was
picked from arrivals without wires, and its arrival with wires lay 0.17 ns
off: the own check read +0.026 ns, and the shift repair saw no removal miss.
Both now read the parasitics first (design review, F17). Run 027 had missed
shift removal by up to 0.051 ns in the own check.

The raw reset pins are bounded to 8.0 ns and have no hold relation to any
clock.

------------
3 Power grid
------------

Metal1 rails follow the cell rows and join TopMetal1 stripes of 2.2 um at a
75.6 um pitch through stacked vias. The TopMetal1 stripes are the block's
supply pins. There is no ring, since TopMetal2 belongs to the chip.

The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes across their
full height. A macro grid lays Metal5 straps of 2.0 um at a 20 um pitch over
each SRAM, which join those stripes below and the TopMetal1 stripes above.
VDDARRAY! is connected to VDD.

------
4 Scan
------

Every register is swapped for its scan twin (sg13g2_sdfrbpq) right after the
floorplan is made, before the power grid, by
``flow/scripts/scan_replace.tcl``. After global placement
``flow/scripts/scan_stitch.tcl`` builds eight chains, one clock domain each,
as listed below.

======  ========  ==========  ====================================
Chain   Domain    Ports       Registers
======  ========  ==========  ====================================
0, 1    clk_core  channel 0   western half of the core registers
2, 3    clk_core  channel 5   eastern half of the core registers
4, 5    clk_pga   channel 0   group A, in two slices west to east
6, 7    clk_pgb   channel 5   group B, in two slices west to east
======  ========  ==========  ====================================

A domain is found by tracing each register's clock pin back through clock
gates and buffers to a clock pin of the block. Each chain runs north through
the half of its slice that is nearer its ports and returns south through the
other half, in strips of four rows. No chain ends on a register that samples
a pin, a constant or another domain directly, which is the first stage of a
synchronizer. Each scan port then gets an sg13g2_buf_2 beside its pin, since
the ports were buffered before the chains reached them.

--------------
5 Constraints
--------------

The functional and shift SDC files are arranged by clock and interface. The
port budgets use the signoff helper ``at_mean_arrival``, every input is
driven by sg13g2_buf_4 and every output is loaded with 10 fF. Cells and nets
are derated by 5% early and late. The exceptions of the functional mode are
listed below, each with its reason in the SDC.

=======================================  =====================================
Paths                                    Exception
=======================================  =====================================
reset pins to their synchronizers        8.0 ns, no hold
other clock into a first synchronizer    8.0 ns, no hold
stage (Gray pointers, clock-stop
counter, drain handshake)
FIFO storage to the reading clock        8.0 ns, no hold
group_allow to the group reset           8.0 ns, no hold
synchronizer
scan_out                                 8.0 ns, no hold
=======================================  =====================================

scan_mode, scan_en and scan_in are held at 0 by case analysis in the
functional mode.

In shift mode every clock mux passes clk_scan at 40 ns, scan_mode and scan_en
are held at 1, and every port has 10 ns in and out.

-------------------
6 Flow and checks
-------------------

The flow is ORFS with the project's configuration in ``flow/config.mk`` and
the scripts in ``flow/scripts``. The make targets of ``mk/flow.mk`` are listed
below.

========================  ============================================================
Target                    Result
========================  ============================================================
synth                     flat netlist, ABC area script, slow corner Liberty
floorplan                 frozen outline, scan registers, macros, pins, grid
place                     global placement, scan chains and their port buffers,
                          shared ties, design and setup repair, detailed placement
cts                       trunks, gate copies, reset and test control trees, clock
                          tree, balance, repair
grt, route, gds           global routing with repair, detailed routing with antenna
                          repair, final GDS
route-resume              the routing stage from its newest saved antenna round, after
                          a stop
eco                       repair of the routed layout, finished to GDS as the
                          variant ``eco``
synth-modules             cell counts per module from a synthesis that keeps modules
check-floorplan           floorplan and scan targets on the placed database
check-floorplan-bad       the same check on a spoiled copy, which must fail
check-constraints         both SDC files on the placed database: every name matches,
                          every endpoint is constrained
report-place              slow-corner slack per clock and the worst paths
report-clock              latency per clock and corner, slack per clock, reset
                          recovery and removal per domain, of the tree stage
layout-image              cell density picture of the placed database (PNG)
early                     signoff's early check of the placed database
ci-place                  place, then check-floorplan, check-constraints and early
========================  ============================================================

The ``eco`` target repairs the routed layout of the base variant with
extracted parasitics (OpenRCX), written as a SPEF and read back at each
corner with capacitance scaled as sign-off scales it (1.12 at the slow
corner, 0.88 at the fast one), since the extraction by itself annotates no
timing corner. ``eco-again`` repairs the ECO's own result once more, and
``eco-twice`` runs both, which gives the layout that ``make signoff`` takes.
The resizer cannot buffer a routed net, since it builds the buffered net
from global routes that the stored guides do not match (RSZ-0074). A stage
slower than 0.4 ns on a path within 0.3 ns of missing is therefore
strengthened first as at global routing (``ECO_STAGE_SLOWEST``,
``ECO_STAGE_MARGIN``). Setup is
then repaired by sizing and pin swaps to 0.03 ns past the limit
(``ECO_SETUP_ARGS``). Its reading of a buffered path is pessimistic, since
the driver keeps its extracted wire and the buffer's new net has none. Hold
is repaired at the fast corner with a margin of 50 ps, and shift hold in
child sessions. Slew and load are repaired only with
``ECO_DESIGN_REPAIR=1``, because the resizer counts a routed net's antenna
diodes as fanout, which sign-off does not, and set_max_fanout on the design
does not lift the library's limit. On run 057's layout it would have
buffered 133 nets for that alone, and on run 060's 171. The repair therefore
takes the diodes off their nets while it runs and connects them again after
it, and it reads each net without their 1.1 fF pins, which the load margin of
10% covers for five diodes on a 64 fF SRAM output. That form of the repair
has not yet been run.

Cells that the repair neither added nor resized are locked while the new
ones are legalised, and an incremental global route gives the changed nets
new guides. Every signal and clock net then loses its wires and is routed
again from its guides, with the routing stage's TopMetal1 tracks, its bound
of twenty iterations and up to four antenna rounds (``ECO_ROUTE=all``). The
diodes of the routing stage stay in place. A route of the changed nets alone
(``ECO_ROUTE=changed``) never ended: the nets that keep their wires and have
no guides cannot be moved, and the rounds that give those neighbours the
routing stage's guides again stopped at 1,678 violations on run 037's routes
and at 495 on run 056's, mostly Metal2 shorts (run records 039, 042 and 057).
``make eco-route-resume`` routes again from the repaired placement that the
ECO saves (``eco_placed.odb``). Nets that share a name with a cell, which
layouts up to run 020 hold, are renamed. The result is finished
(``do-finish``, ``do-gds``) as the variant ``eco``. The flow has no spare
cells, so an ECO moves cells and is not metal-only. Shift hold is also
repaired at global routing, so that the routing stage takes most of its
cells with the rest.

Global routing repairs slew, load, setup and hold on the routes' parasitics,
with wire values per layer that are fitted to an extracted routed layout
(``flow/layer_rc.tcl``, written by ``make layer-rc`` through
``fit_layer_rc.py``), scaled per corner as sign-off scales its SPEF
(capacitance 1.12 at the slow corner and 0.88 at the fast one), a setup
margin of 0.1 ns and a hold margin of 50 ps. The tree stage scales its
placement estimate alike. Without that repair, run 027's stage report read
-2.164 ns at the slow corner and sign-off -3.546 ns, with 257 slew and 79 load
misses. In run 013 the same repair took 22 minutes and its first incremental
route had not ended after 17, at the overflow that the route then left at row
N, which the routes since run 027 no longer have.

After the stock repair, the hook ``flow/scripts/route_sizing.tcl`` first
strengthens every stage slower than 0.4 ns on a path within 0.3 ns of
missing. A buffer or an inverter below x8 takes its x8 size, and a logic cell
gets an sg13g2_buf_8 beside it. Sizing alone leaves a weak driver on a long
net wherever its path still meets the margin, and the detailed route can
then lengthen the net (run 060 missed by 0.456 ns through a buf_1 driving
295 fF). On run 062's tree this took the stage from -0.428 ns (TNS
-31.3 ns) to -0.237 ns (TNS -6.5 ns) with 267 buffers and 293 resized cells,
and the stage ended at +0.018 ns after the sizing passes.
The hook then sizes every failing endpoint twice, then repeats the tree stage's shift hold
repair in the same one-corner child sessions, on SPEF that the global routes
give for each corner (``estimate_parasitics -global_routing -spef_file``).
Each step is followed by an
incremental route, so that the nets of resized cells and new cells are
routed again before the stage ends, and the stage log gives setup slack and
the slew and load misses after each. The route after a sizing pass reads
some paths worse than the pass left them (-0.330 ns against -0.396 ns after
the first pass of run 047), which the second pass mostly recovers. The
sizing speeds up paths that only the functional constraints check there,
and on run 041's tree the stage found shift hold at -0.224 ns on 384
endpoints at the fast corner, which the repair took to -0.064 ns on 1 with
1,058 cells and no change to the functional figures (run 043).

The stage's design repair keeps 40% under the slew limit and 20% under the
load limit (``SLEW_MARGIN`` and ``CAP_MARGIN``), for the detours of the
detailed route and the antenna diodes that come after it. The wider slew
margin also shortens the wire that it leaves without a repeater. The hook
repeats the design repair before each sizing pass and after the second, in
the stock order (repair, then the incremental route), because the
incremental routes after the stock repair detour some nets round row N. It
releases scan_en and scan_mode from their case analysis for it, so that the
scan enable tree is repaired too. On run 052's tree the stage ended at
-1.616 ns without these repairs, -0.707 ns with them at 20% (run 053) and
-0.239 ns with 1 slew miss at 40% (run 054). On run 044's tree the 20% margin
added 457 buffers where the stock repair had added 151. The stage read as below, in ns at the slow
corner, each step after its incremental route (runs 044 and 047). TNS sums
the failing endpoints of the three clocks, and run 044's figures at the end
are those of its stage report, which gives clk_core's TNS.

=========================  ==================  ==================
Step                       Run 044             Run 047
=========================  ==================  ==================
Stock repair               -1.164              -0.577 (TNS -65.1)
Sizing pass 1              not read            -0.396 (TNS -4.4)
Sizing pass 2              not run             -0.266 (TNS -3.8)
End of the stage           -1.035 (TNS -25.2)  -0.266 (TNS -3.8)
=========================  ==================  ==================

The repair's buffering move strings single-load buffers in front of a branch
off the worst path, one a pass, until the branch fails itself (30 cells on
one net of run 044, design review F12). The chains stay, since removing them
after the repair, or leaving buffering out of it, read worse (runs 045, 046
and 048).

The fit reads the OpenRCX extraction (the sign-off rules, unscaled) of run
036's detailed routes before antenna repair: each net's total capacitance
against its routed length per layer, with the vias' share folded into the
layers, and each net's summed resistance against its length per layer and
its vias per cut layer. It matches 117,387 nets; for the 21,346 above
20 fF the fitted capacitance is within 0.85 and 1.23 of the extracted one
for 80% of them (median 0.98). The kit's own values differ most on Metal5
(0.086 fF/um against 0.191) and in resistance (2.5 ohm/um on Metal2
against 0.44, 2 ohm per via against 20). Routed length follows the global
route closely (median 1.014 of the guides' length, 90th percentile
1.055), so the error was in the values, not the routes. On run 036's
global routes, with the netlist unchanged:

=========================  ==================  ==================  ==================
Reading                    Kit's values        Fitted values       Routed, extracted
=========================  ==================  ==================  ==================
clk_core setup, slow       -1.045 ns           -2.498 ns           -2.112 ns
clk_core registers, slow   1.906 to 2.328 ns   2.336 to 3.052 ns   2.260 to 2.957 ns
Net of place53697          0.535 pF            0.772 pF            0.749 pF
=========================  ==================  ==================  ==================

The latencies are midway between early and late arrival. The fitted
values read slightly worse than the extraction, so the setup margin at
global routing is 0.1 ns, where the kit's values had needed 0.3 ns. The
placement stage's own repair still reads the kit's values.

Run 037 repaired and balanced on the fitted values, on run 036's placement,
and was routed in detail and extracted before antenna repair. The routes
kept what the estimate had read:

=========================  ==================  ==================
Reading                    Global route        Routed, extracted
=========================  ==================  ==================
clk_core setup, slow       -1.163 ns (571)     -1.418 ns (268)
clk_core TNS, slow         -126.2 ns           -63.0 ns
clk_pga setup, slow        -0.741 ns (149)     -0.230 ns (1)
clk_pgb setup, slow        -0.523 ns (160)     +0.276 ns
Hold, fast                 +0.009 ns           -0.022 ns (2)
clk_core registers, slow   2.391 to 2.935 ns   2.210 to 2.754 ns
=========================  ==================  ==================

Run 036, repaired on the kit's values, had extracted at -2.112 ns on 2,164
endpoints (TNS -1,259.7 ns) and -0.132 ns of hold on 61. The worst routed
path of run 037 is the worst path of its global route, with the same three
size-1 buffers on 0.2 pF (1.36 ns and 1.30 ns each).

The stock repair after global routing works on the worst tenth of the
failing endpoints (``TNS_END_PERCENT``), and it left the three size-1
buffers above on every path that it did not reach. A second pass over every
failing endpoint follows the stock repair's incremental route
(``flow/scripts/route_sizing.tcl``), by sizing and pin swaps only, so that
it adds no cell, and hold is repaired again after it. On run 037's global
routes, with the stage's margin of 0.1 ns and read again after its own
incremental route, it gave the figures below (setup at the slow corner,
failing endpoints in parentheses):

=============  ====================  ====================
Clock          After the stock pass  After sizing
=============  ====================  ====================
clk_core       -1.163 ns (571)       -0.882 ns (13)
clk_core TNS   -126.3 ns             -2.3 ns
clk_pga        -0.741 ns (149)       +0.105 ns
clk_pgb        -0.523 ns (160)       -0.020 ns (2)
=============  ====================  ====================

The pass took 10 minutes and resized 812 cells. Inside the global-route
stage (run 041, commit 1763d28) it ended at -0.883 ns on 38 endpoints (TNS
-4.6 ns), clk_pga +0.102 ns, clk_pgb -0.020 ns on 2 and hold +0.050 ns, with
no overflow. Placed inside the stock
repair, ahead of its incremental route, it sized nets that had no route yet,
and the stage ended at -1.636 ns on 148 endpoints (run 040). A slew target of 0.7 ns for the repairs from the
tree stage on (run 038, in place of the kit's 2.5 ns) was tried against the
same buffers and dropped. Its global route ended at -0.985 ns on 748 clk_core
endpoints (TNS -221.4 ns), with 3,795 buffers more from the tree stage, and
its first global route left 460 overflows where run 037's left none, in a
stage of about 2 hours 20 minutes against 50.

Antenna repair runs after detailed routing, up to three rounds of diodes and
routing again in the same session. Without it, run 027 ended with 425 nets
over the ratio. Each round routes the whole block again, about an hour at 12
threads in run 034, so the stage saves its routed database before the first
round and after each one (``5_2_route_round0.odb`` and on), and ``make
route-resume`` finishes a stopped stage from the newest of them with the same
router arguments. After global routing, the repair's diodes had moved cells in
legalisation, and the route of the nets they touched had not ended after 57
minutes (run 015) and 67 minutes (run 017).

Before global routing an sg13g2_antennanp is placed beside every SRAM input
that a tie cell does not hold and beside every gate that an SRAM output
drives, since the flow sees an SRAM only through its abstract. Global routing
derates Metal2 by 65%, Metal3 by 50%, Metal4 and Metal5 by 15%, and
TopMetal1 not at all, since it is the only layer that crosses an SRAM row
north to south and its third track in a gcell keeps the crossing nets over
the banks (commit 1675ac9, run 025). With the opening in row N and two
TopMetal1 tracks it ended with 58 overflows after 30 extra iterations (run
020), most of them in the south band under bank 7, where scheduler pins run
sideways to a channel; with three it ends with none, in 9 minutes (run 027).
Every global route of the stage allows overflow, which is left to detailed
routing. The detailed router gets TopMetal1 tracks at 3.28 um, the layer's
width plus spacing, in place of the kit's 2.28 um, on which a wire fits only
on every second track. With the kit's grid run 054 left 78 violations over
bank 3. With 3.28 um run 055 routed the same guides in 55 minutes at 12
threads, and sign-off found its routing and DRC clean. The tracks are laid
in each gap between the 2.2 um supply stripes, from 2.46 um beside one
stripe's edge to 2.46 um beside the next, ten to a gap, so that no track
lies within a wire's space of a stripe (run 057 laid a wire 1.44 um from a
stripe on a grid taken from the die's edge) and every 7.2 um gcell keeps a
track. Global routing keeps the kit's grid, so its capacity still counts
three TopMetal1 tracks per gcell. Detailed routing stops after twenty
iterations. In run 027 it took
100 minutes at 12 threads, on a machine that ran other jobs beside it, and
left five shorts between scheduler nets in that spot of the south band, as
run 020 did. The south pins have faced the channels of row S since.

The floorplan check holds the placed design to these targets: starting
utilization 52% within 1.5 points, placed utilization at most 62% overall
and 68% in any band, empty keep-outs, pins on their edges and none below a
macro near its edge, SRAM rows in R0
and MX, eight chains of one domain each, signal layers up to TopMetal1,
nothing on TopMetal2, every supply pin on its net by name, and each supply
grid in one piece. The spoiled copy of ``check-floorplan-bad`` is not part
of ``ci-place``. It mirrors bank 0, moves pga_in_tvalid to the east half and
sch_q_ready[0] below bank 7, and the check must fail on it.

6.1 Own checks of the final layout
==================================

The checks below cover the targets that the sign-off command does not
measure. ``make signoff`` runs them after the sign-off command, through
``make own-checks`` (``mk/checks.mk``). Each reads the results of the base
variant unless its make variables point elsewhere, writes one line of
figures for each item to build/checks/NAME.txt and fails when an input is
missing or a report cannot be read. Each check has a twin NAME-bad, which
plants one fault in a copy of its input and passes only when the check
reports that fault (``make own-checks-bad``).

============  ================================================  ==========================  =========================
Target        Measure                                           Limit                       Planted fault
============  ================================================  ==========================  =========================
scan-shift    random bits through every chain of the final      each bit out after exactly  core clock mux select
              netlist (Verilator), scan_mode and scan_en high,  the traced chain length     held low
              length traced in the netlist
xcheck        four-state simulation of the final netlist        never X or Z                reset of the register
              (Icarus), 400 ns of reset and 2 us idle, control                              behind sch_free_cells[3]
              outputs sampled on every edge from 200 ns on                                  tied off
clock-tree    late rise arrival at every register and macro     clk_core 3.0 and 0.6 ns,    one core register clocked
              clock pin, one corner a session, both modes       group clocks 2.7 and 0.5    from the clock mux
reset-timing  worst recovery slack (slow) and removal slack     not negative                clk_core uncertainty of
              (fast) from each reset source, both modes                                     8.0 ns setup, 4.0 ns hold
outline       cell area over core area less macros, core        52% within 1.5 points,      core a fifth lower
              width over height                                 4:1 within 1%
top-metal     shapes on TopMetal2 and TopVia2 in the final GDS  none                        TopMetal2 strap
clock-slew    slew at every clock network pin, both modes and   the SDC clock-path limit,   limit of 50 ps
              corners                                           not applicable without one
============  ================================================  ==========================  =========================

Skew is the spread of the late arrivals at one corner, so the 5% derates do
not count as skew, while insertion delay includes them. In shift mode the
latency counts from clk_scan, whose route to each clock mux is part of it.
The xcheck samples pga_in_tready, pga_out_tvalid, pgb_in_tready,
pgb_out_tvalid, sch_deq_ready, sch_q_ready and sch_free_cells. The register
outputs of the kit's Verilog models get 100 ps in that run, because with
zero delay a register behind a longer clock branch samples the new value of
one behind a shorter branch. Neither SDC sets a clock-path transition limit,
so clock-slew reports itself not applicable in every mode and corner.

-----------------------
7 Results at placement
-----------------------

The figures below come from run 014, a placement of commit ea0c4a8 from an
empty build folder. Timing is at the slow corner with ideal clocks, 5% OCV,
the specification's uncertainties and every register in its scan version.

=============================  ==============  ==============
Figure                         Value           Target
=============================  ==============  ==============
Logic cells (no buffers)       80,962          96,000 at most
Starting utilization           51.9%           52%
Placed utilization             56.1%           62% at most
North band                     65.5%           68% at most
Spine                          49.2%           68% at most
WNS clk_core                   -0.160 ns       -0.43 ns
TNS clk_core                   -0.217 ns
WNS clk_pga                    +0.398 ns       -0.4 ns
WNS clk_pgb                    +0.568 ns       -0.4 ns
=============================  ==============  ==============

Setup is repaired in the resize step of placement, after the design repair
(``flow/scripts/place_repair.tcl``), on the worst tenth of the failing
endpoints. Before it clk_core read -1.123 ns with 268 failing endpoints
(run 012). The repair sized up 29 cells and added 5 buffers, so most of that
miss was small drivers on long wires rather than logic depth. The repair
adds about 2 minutes to the resize step. The worst paths left run from one
free map's pending slot into another bank's first free slot (29 levels) and
from the ingress FIFO read select into the writer's queue decode (32
levels).

The placer keeps core logic near the group FIFOs, and part of the queue
table lands in the north band at its east end, so the north band runs 16
points above the spine.

