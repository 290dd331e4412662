.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

=====================
KAHAYAN-SBM Flow Runs
=====================

Every flow run of the full design that decided something is listed below.
Timing is at the slow corner with 5% OCV and the specification's
uncertainties, with ideal clocks up to placement and the built tree from the
CTS stage on. Hold before the tree is not meaningful and is given only for
completeness. Cells are counted without the buffers that synthesis adds and
the floorplan removes. DRC is the detailed router's count where a run reached
detailed routing.

===  ==========  =========  ======  ===========  =========  ========  ==========  ====  =================
Run  Commit      Stage      WNS ns  TNS ns       Hold ns    Overflow  DRC         Util  Cells (flops)
===  ==========  =========  ======  ===========  =========  ========  ==========  ====  =================
001  2477060     placement  -4.464  -10,214      not read   not run   not routed  59.5  77,402 (17,205)
002  4c4f72a     placement  -4.622  -10,953      not read   0         not routed  58.1  77,402 (17,205)
003  none        placement  -2.781  not read     not read   not run   not routed  63.9  not read
004  30fe79c     placement  -3.052  -5,971       -0.263     not run   not routed  63.8  76,636 (19,719)
005  32164e2     placement  -3.030  -4,570       not read   not run   not routed  58.1  76,626 (19,719)
006  none        CTS        -1.460  not read     not read   not run   not routed  n/a   76,626 (19,719)
007  99c63ac     GRT, cut   -       not read     +0.050     yes       not routed  n/a   76,626 (19,719)
008  none        GRT        -3.405  -6,151       +0.047     3         not routed  n/a   76,626 (19,719)
009  none        GRT        -3.334  not read     +0.021     0         not routed  n/a   76,626 (19,719)
010  none        placement  -1.352  -118         -0.269     not run   not routed  n/a   not read
011  none        placement  -1.423  -143         -0.264     not run   not routed  n/a   81,633 (21,009)
012  0dbfc57     placement  -1.123  -93          -0.270     not run   not routed  56.1  80,962 (20,945)
013  d5cea69     GRT, cut   -0.044  -0.1         +0.051     348       not routed  n/a   80,962 (20,945)
014  none        placement  -0.160  -0.217       -0.270     not run   not routed  56.1  80,962 (20,945)
015  12bca65     GRT, cut   -0.042  -0.1         +0.047     347       not routed  n/a   80,962 (20,945)
016  9cea48d     placement  -0.160  -0.217       -0.270     not run   not routed  56.1  80,962 (20,945)
017  e911c66     GRT, cut   -0.042  -0.1         +0.047     347       not routed  n/a   80,962 (20,945)
018  e911c66     DRT, cut   -9.347  -7,461       -0.139     347       671, cut    n/a   80,950 (20,945)
019  801f4ef     GRT, cut   -0.310  -5.9         +0.048     368       not routed  n/a   not read
020  b55b551     sign-off   -4.644  -6,162       -0.037     58        5           n/a   not read
021  a9352eb     ECO, cut   -       not read     not read   58        not routed  n/a   not read
022  fc1972b     sign-off   -5.048  -6,535       -0.179     58        5           n/a   not read
023  673a4b9     GRT, cut   -3.809  -3,365       -0.052     58        not routed  n/a   not read
024  none        ECO, cut   -4.643  -6,062       -0.037     58        cut         n/a   not read
025  none        GRT        -1.067  -34          not read   0         not routed  n/a   not read
026  none        ECO, cut   -4.643  -6,062       -0.037     58        cut         n/a   not read
027  1675ac9     sign-off   -3.546  -1,130       -0.129     0         5           n/a   81,183 (20,945)
028  5de93db     DRT        -0.328  -1.7         +0.001     0         0           n/a   not read
029  none        GRT        -0.253  -5.4         +0.051     0         not routed  n/a   not read
030  none        ECO, cut   -3.546  -1,095       -0.129     0         cut         n/a   not read
031  none        ECO, cut   -       not read     not read   0         cut         n/a   not read
032  none        ECO, cut   -3.546  -1,095       -0.129     0         cut         n/a   not read
033  none        CTS        -0.506  -50.6        not read   not run   not routed  n/a   not read
034  7e8c729     DRT        -3.229  -209.0       +0.050     112       0           n/a   84,895 (21,230)
035  2bd100d     GRT        -0.505  not read     not read   0         not routed  n/a   not read
036  c3d6631     sign-off   -2.057  -983.3       -0.123     0         0           n/a   84,895 (21,230)
037  44688ae     sign-off   -1.481  -62.4        -0.028     0         0           n/a   84,895 (21,230)
038  b607006     GRT        -0.985  -221.4       +0.048     460       not routed  n/a   84,895 (21,230)
039  07a64ba     ECO, cut   -1.418  -63.0        -0.022     0         cut         n/a   84,895 (21,230)
040  none        GRT        -1.636  -36.4        +0.050     0         not routed  n/a   84,895 (21,230)
041  1763d28     DRT, cut   -0.883  -4.6         +0.050     0         0           n/a   84,895 (21,230)
042  6a818e7     ECO, cut   -1.481  -62.1        -0.028     0         1,678, cut  n/a   84,895 (21,230)
043  6a29e6a     GRT        -0.883  -4.6         +0.050     0         not routed  n/a   84,895 (21,230)
044  6a29e6a     DRT, cut   -1.035  -25.2        +0.051     0         4, cut      n/a   84,895 (21,230)
045  none        GRT, cut   -1.863  -301.2       not read   0         not routed  n/a   84,895 (21,230)
046  none        GRT, cut   -2.279  -178.6       not read   0         not routed  n/a   84,895 (21,230)
047  none        GRT, cut   -0.266  -3.8         not read   1         not routed  n/a   84,895 (21,230)
048  none        GRT, cut   -1.099  -40.2        not read   0         not routed  n/a   84,895 (21,230)
049  3dc9748     CTS, lost  -       not read     not read   not run   not routed  n/a   not read
050  a2a2665     DRT, cut   -0.266  -3.8         +0.050     0         not read    n/a   84,895 (21,230)
051  none        GRT, cut   -0.374  -18.8        +0.056     335       not routed  n/a   not read
052  73e76e5     DRT, cut   -1.616  -7.5         +0.050     0         not read    n/a   not read
053  4b66d5f     GRT, cut   -0.707  -7.6         +0.050     0         not routed  n/a   not read
054  73eec5b     DRT, cut   -0.239  -1.3         +0.050     0         78, cut     n/a   not read
055  7bd305c     sign-off   -0.358  -4.5         +0.009     0         0           74.5  85,035 (not read)
056  cec965a     sign-off   -0.359  -4.5         +0.009     0         0           74.5  85,035 (21,242)
057  182fed4     sign-off   -0.125  -1.0         -0.006     0         1           74.3  84,938 (21,242)
058  cec965a     ECO, cut   -0.359  -4.5         +0.018     0         495, cut    n/a   85,035 (21,242)
059  aa13b4b     ECO        -0.240  -7.7         +0.017     0         0           n/a   not read
060  7f9d844     sign-off   -0.456  -1.0         +0.031     0         0           n/a   not read
061  b588f0b     ECO, cut   -0.456  -1.0         +0.031     0         not read    n/a   not read
062  24d8ada     GRT        +0.018  0.0          +0.051     0         not routed  n/a   not read
===  ==========  =========  ======  ===========  =========  ========  ==========  ====  =================

WNS and TNS are those of clk_core, the only clock that fails at placement.
Run 003 built the first clock tree and stopped in detailed placement. Run 006
built the stock tree on run 005 and its repair was stopped at -1.460 ns
without converging. Runs 007 to 009 took the placement of run 005 through
the tree stage without setup repair, so their WNS is that of the tree before
repair: run 007 with the stock tree (record 007, whose global route did not
end and whose setup was not read), runs 008 and 009 with the
flow's own trunks (record 008). Runs 010 and 011 placed the pipelined core
RTL (record 010), and run 012 is the CI placement of commit 0dbfc57, whose
worst paths are in runs/012_place_timing.txt. Runs 013 to 016 are in record 013: run 013 is the first
release run, whose WNS and hold are those after the tree stage's repair and whose global route was restarted
with the clock trees' non-default rules taken off; run 014 added the setup repair at placement (worst paths
in runs/014_place_timing.txt); run 015 is the release run of the trees without non-default rules, restarted
at global routing on commit ed45383; run 016 is the CI placement of commit 9cea48d. Runs marked none in the
commit column ran from files that were committed later in changed form. Runs 017 and 018 are in record 017:
run 017 is the release run of commit e911c66, whose WNS and hold are those after the tree stage, stopped in the
antenna repair of global routing; run 018 took its tree database into global routing without antenna repair and
on into detailed routing, where it was stopped after 14 iterations. Run 018's WNS, TNS and hold are those of its
global-route stage, whose clk_core figure the same database read on its own did not confirm (+0.299 ns), and its
cell count is the sign-off command's. Runs 019 and 020 are in record 019. Run 019
is the release run of commit 801f4ef, the first of the current RTL, whose WNS and hold are those after the tree
stage, stopped at the end of global routing for run 020. Run 020 is the first whole ``make signoff``, on a clean clone
of commit b55b551, whose figures are those of the sign-off run, in which 2,973 nets had no parasitics because
nets shared their cells' names. Run 021 is the ECO on run 020's routed database, whose figures are those of its
own extraction before the repair, which the ECO did not annotate, so the timing read then had no wires and
is not given; it stopped in detailed routing. Run 022 is the sign-off of run 020's layout
with those nets renamed (variant named, same GDS). Runs 023 to 027 are in record 023. Run 023 is the release run of
commit 673a4b9, stopped at the start of detailed routing, whose figures are those of its global-route stage and equal
run 020's. Runs 024 and 026 are ECOs of the working tree on run 020's routed database, whose figures are those of
their extraction before the repair; both were stopped in the first iteration of their detailed route. Run 025 is a
set of global-route trials on run 020's database of that stage, whose figures are those of the trial that the flow
adopted (TopMetal1 not derated, read with ``estimate_parasitics -global_routing``). Run 027 is the release run of
commit 1675ac9, a whole ``make signoff`` on a clean clone, whose figures are those of its sign-off (TNS is the sum
over the failing endpoints of all path groups at the slow corner). Hold is the worst of the fast corner in func mode. Runs 028 to 033 are in record 028. Run 028 is the release run of commit 5de93db, whose figures are those of its
global-route stage after repair and whose DRC is the router's after its first pass; it was stopped in antenna repair
at the end of the session. Run 029 is the global-route stage of the same scripts on run 027's tree database. Runs
030 to 032 are ECOs on run 027's routed database, whose figures are those of their extraction before the repair:
runs 030 and 031 were stopped at 30% of their first routing iteration, and run 032 in its routing at the end of the
session. Run 033 is a set of tree-stage trials of the scripted core tree on run 028's placement, whose figures are
those of its last trial before global routing. Run 034 is in record 034: the release run of commit 7e8c729, resumed at the tree stage on
commit 9bb9471, whose figures are those of its global-route stage after repair and whose DRC is the router's
before antenna repair; it had not reached GDS when the session ended. Run 035 is the tree and global-route stages of
commit 2bd100d on run 034's placement, whose figures are those of its global-route stage after repair. Run 036 is in
record 036: the release run of commit c3d6631, continued from global routing on commit 92da1cd and finished by
``make route-resume`` and ``make signoff`` in the same clone, whose figures are those of its sign-off (verdict
SIGNOFF FAIL) and whose DRC is the router's after the last antenna round. Run 037 is in records 037 and 039: the tree, global-route and
detailed-route stages of commit 44688ae, the first with wire values fitted to run 036's extraction, on run 036's
placement, finished by ``make route-resume`` and ``make signoff`` in the same clone, whose figures are those of its
sign-off (verdict SIGNOFF FAIL) and whose DRC is the router's after the last antenna round. Its global-route stage
had read -1.163 ns on 571 endpoints (TNS -126.2 ns) and hold +0.009 ns. Run 038, in record 037, is commit b607006
with a slew target of 0.7 ns from the same placement, whose figures are those of its global-route stage after repair
(clk_core only) and whose overflow is that of its first global route; it was stopped in detailed routing, and the
slew target was dropped. Runs 039 and 040 are in record 039. Run 039 is the ECO on run 037's routed database before
antenna repair, whose figures are those of its extraction before the repair; its route was stopped in its eleventh
iteration at 1,012 violations. Run 040 is the global-route stage on run 037's tree database with a sizing pass inside
the stock repair, whose figures are those of the stage. Run 041, in the same record, is the global-route stage of
commit 1763d28, with the sizing pass after the stage's incremental route, on the same tree database, whose figures
are those of the stage; its detailed route reached no violation in 17 iterations (2 hours 22 minutes at 8
threads), and its first antenna round was stopped at the end of the session. Runs 042 and 043 are in record 042.
Run 042 is the ECO with neighbour rounds on run 037's final routed database, whose figures are those of its
extraction before the repair; its first neighbour round gave back the first route's 1,678 violations and it was
stopped. Run 043 is the global-route stage of commit 6a29e6a, with the shift hold repair after the sizing pass, on
run 041's tree database, whose figures are those of the stage. Run 044 is the release run of commit 6a29e6a, a
``make signoff NUM_CORES=8 THREADS=8`` on a clean clone, whose figures are those of its global-route stage; its
detailed route was running at the end of the session, and the run is continued from its saved stages in the same
clone. Its detailed route left 4 violations after twenty iterations, the DRC
column's figure, and its first antenna round was stopped at the end of the
next session, at 111 violations after its iteration 15. Runs 045 to 048 are in record 044: global-route stages on run
044's tree database in working trees of commit 2e07dc0, whose figures are
those read after the step that decided each (TNS sums the failing endpoints
of all three clocks). Run 045 is the stock setup repair without buffering,
read after its incremental route. Run 046 adds a 20% slew and load margin to
the stage's design repair and removes the rebuffer chains after the stock
repair, read after that removal. Run 047 keeps the margin, runs the sizing
pass twice and repairs slew and load again at the end, in a working tree of
commit 8e902f8; its figures are those read after the shift hold repair, and
its last design repair stopped the stage with EST-0104 (in its repeat too),
so commit 3dc9748 takes that step out. Run 048 is run 047 with each
chain cut to its last buffer, read after its second sizing pass. Runs 045,
046 and 048 were stopped there. Runs 049 to 054 are in record 050. Run 049, the
release run of commit 3dc9748, was lost with its machine in the tree stage.
Run 050 is commit a2a2665 from synthesis, whose figures are those of its
global-route stage, and its detailed route was stopped in its first
iteration. Run 051 is run 050 with NORTH_BAND_SHARE at 0.50, whose WNS, TNS
and hold are those of its tree stage and whose overflow is that of its
global route; it was stopped there. Run 052 is the release run of commit
73e76e5, whose figures are those of its global-route stage; it was stopped in
detailed routing. Run 053 is the global-route stage of commit 4b66d5f on run
052's tree database, stopped at the start of its detailed route. Run 054 is
the release run of commit 73eec5b from run 052's tree database in the same
clone, whose figures are those of its global-route stage; its detailed route
left 78 violations after twenty iterations, and it was stopped in its second
antenna round. Run 055 (record 055) is commit 7bd305c from run 054's
global-route database in a clone, ``make signoff NUM_CORES=12 THREADS=12``,
whose figures are those of its sign-off (setup at the slow corner in func,
hold the worst of both modes at the fast corner, utilisation as sign-off
reads it). Runs 056 to 058 are in record 057. Run 056 is commit cec965a in
the same clone, resumed from run 055's third antenna round, and run 057 is
the release run of commit 182fed4 from synthesis in a clean clone; both are
read at sign-off like run 055, and run 057's DRC count is that of sign-off's
routing check. Run 058 is the ECO on run 056's routed layout, whose figures
are those of the extraction before its repair; its route was stopped in the
second neighbour round. Run 059 is the ECO on run 057's routed layout with
every net routed again (record 059), read by sign-off's routing, DRC,
antenna, LVS, electrical and slack checks only. Run 060 is a second ECO pass
on run 059's routes with slow logic stages buffered (record 060), read by
the whole sign-off at commit 2a7d966. Run 061 is a third ECO pass on run 060's routes at commit
b588f0b, whose figures are those of its extraction before the repair; it
was stopped in its first route iteration. Run 062 is the release run of
commit aefd127's RTL (record 062), whose figures are those of its
global-route stage at commit 24d8ada; its first global-route stage, at
commit 23502ec, stopped with EST-0104 at -0.369 ns.
