.. ============================================================================
.. 005_core_from_netlist.rst  Core outline sized from the netlist
.. ============================================================================

============================================
Run 005: core outline sized from the netlist
============================================

1 Setup
=======

The flow ran from an empty build folder with ``make ci-place``, on the RTL of
about 00:30. ``flow/scripts/core_size.tcl`` sized the core before the
floorplan, and the north band took 60% of the height between the south band
and the SRAM rows. Everything else is as in run 004.

2 What the tools reported
=========================

The core script read the netlist as::

   core 4400.16 x 1099.98 um: cells 1796298 um2 (scan 286225, ties 27122), macros 1377782 um2

and the floorplan then laid out::

   channel 143.27 um, row N at 502.74, row S at 37.80, spine 273.60 um

The floorplan check passed::

   band        cells_um2     free_um2 util_pct
   north         1217462      1807844     67.3
   row_n           69920       164482     42.5
   spine          629620      1203884     52.3
   row_s           69669       164482     42.4
   south           24609       121615     20.2
   all           2011281      3462306     58.1
   ok   starting utilization 51.9%
   FLOORPLAN CHECK PASSED

The spoiled copy (make check-floorplan-bad) failed as it must::

   FAIL bank 0 is MX at y 311.4, expected R0 at y 502.74
   FAIL 4593 cells in macro keep-outs
   FAIL pin pga_in_tvalid at (4320.4, 1114.7) on Metal2 is on the wrong side
   FLOORPLAN CHECK FAILED: 8

``signoff run --early`` passed lock, sdc, constrained and exceptions. Placed
timing::

   clock          wns_ns     tns_ns    failing    hold_ns
   clk_core       -3.030  -4570.187       4181     -0.263
   clk_pga         0.083      0.000          0      0.143
   clk_pgb         0.101      0.000          0      0.143

3 Diagnosis
===========

The outline now keeps the starting utilization at 52% as the RTL grows. The
north band still runs 15 points denser than the spine. With a larger north
band the placer moved more core logic into it (1.217 mm2 against 1.107 mm2 in
run 004), so the band share alone does not balance the bands. The worst core
paths are those of run 004, from the writers' events to the queue table
tails, 35 cells deep.

The whole run took 22 min 33 s, of which global placement took 435 s on a
loaded machine. A run with timing-driven placement turned off took 61 s for
global placement but ended at -16.6 ns on clk_core, and one with a single
timing-driven pass (-timing_driven_net_reweight_overflow 64) took 4 min 54 s
but ended at -4.884 ns, so neither setting was kept. A repeat of this run
from an empty build folder gave the same figures in 21 min 55 s.

4 Figures
=========

The figures of runs 004 and 005 are compared below.

==========================  ================  ================
Figure                      Run 004           Run 005
==========================  ================  ================
Core                        4,248.96 x        4,400.16 x
                            1,062.18 um       1,099.98 um
Starting utilization        57.3%             51.9%
Placed utilization          63.8%             58.1%
North band                  74.9%             67.3%
Spine                       not read          52.3%
WNS clk_core                -3.052 ns         -3.030 ns
TNS clk_core                -5,971 ns         -4,570 ns
WNS clk_pga                 +0.267 ns         +0.083 ns
WNS clk_pgb                 +0.676 ns         +0.101 ns
ci-place                    22 min            22 min 33 s
==========================  ================  ================

Global routing was not repeated on this placement. The clock tree of this
placement is run 006.
