.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

=====================
KAHAYAN-SBM Flow Runs
=====================

Every flow run of the full design that decided something is listed below.
Timing is at the slow corner with ideal clocks, 5% OCV and the
specification's uncertainties, since no run has built a clock tree yet. Hold
before the tree is not meaningful and is given only for completeness. Cells
are counted without the buffers that synthesis adds and the floorplan removes.
No run has been routed, so the DRC count is not available.

===  ==========  =========  ======  ===========  =========  ========  ==========  ====  =================
Run  Commit      Stage      WNS ns  TNS ns       Hold ns    Overflow  DRC         Util  Cells (flops)
===  ==========  =========  ======  ===========  =========  ========  ==========  ====  =================
001  2477060     placement  -4.464  -10,214      not read   not run   not routed  59.5  77,402 (17,205)
002  4c4f72a     placement  -4.622  -10,953      not read   0         not routed  58.1  77,402 (17,205)
003  none        placement  -2.781  not read     not read   not run   not routed  63.9  not read
004  30fe79c     placement  -3.052  -5,971       -0.263     not run   not routed  63.8  76,636 (19,719)
005  32164e2     placement  -3.030  -4,570       not read   not run   not routed  58.1  76,626 (19,719)
006  none        CTS        -1.460  not read     not read   not run   not routed  n/a   76,626 (19,719)
===  ==========  =========  ======  ===========  =========  ========  ==========  ====  =================

WNS and TNS are those of clk_core, the only clock that fails. The group clocks
meet in runs 002 and 004 (run 004: clk_pga +0.267 ns, clk_pgb +0.676 ns).
Run 003 built the first clock tree and stopped in detailed placement. Run 006
built the stock tree on run 005 (clk_core latency 2.02 to 5.42 ns, skew 3.40
ns) and its repair was stopped at -1.460 ns without converging.
