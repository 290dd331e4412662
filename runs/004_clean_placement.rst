.. ============================================================================
.. 004_clean_placement.rst  Clean placement after the core path cuts
.. ============================================================================

============================================
Run 004: clean placement after the core cuts
============================================

1 Setup
=======

The RTL of commit 30fe79c was taken from a clean checkout through synthesis
and placement by ``make ci-place``, as CI runs it, on the outline of run 002
(core 4,248.96 x 1,062.18 um). Against run 002 the RTL had the ingress FIFO
deepened to 8 cells, the stream inputs registered at the pins, and the queue
table, link control and bank port paths cut without new pipeline stages.

2 What the tools reported
=========================

Synthesis gave 76,636 cells without buffers and 19,719 flip-flops, 2,514
more than run 002 because of the deeper ingress FIFOs. Placed timing::

   clock          wns_ns     tns_ns    failing    hold_ns
   clk_core       -3.052  -5970.667       4575     -0.263
   clk_pga         0.267      0.000          0      0.150
   clk_pgb         0.676      0.000          0      0.147

   -3.052  depth 36  g_writer[0].cell_writer.event_valid -> queue_table.g_entry[10].entry_tail[7]

The floorplan check failed three items::

   FAIL band north is 74.9% dense, above 68.0%
   FAIL placed utilization 63.8% is above 62.0%
   FAIL starting utilization 57.3% is not 52.0%

``signoff run --early`` on the placed database passed sdc, constrained and
exceptions. From a clean checkout the run took 22 minutes on a loaded
machine.

3 Diagnosis
===========

The worst core paths now start at the writers' event registers and fan out
to the 64 queue table entries: 36 cells, of which about a third are buffers
for the fanout of event_valid and the entry select. The core cut of this
run removed 1.6 ns from the worst path and halved TNS, but no path lost a
level of real logic, so a register stage between the writer's event and the
queue table update is needed. The outline was sized for the RTL of run 002,
and 0.17 mm2 of new FIFO storage pushed both the starting utilization and the
north band over their limits.

4 Fix
=====

The outline follows the synthesised cell area from run 003 on (the core
sizing script), so that the starting utilization stays at 52% as the RTL
changes. The register stage in the queue table's event path is the next RTL
change.

5 Figures
=========

The figures of runs 002 and 004 are compared below.

==========================  ================  ================
Figure                      Run 002           Run 004
==========================  ================  ================
Cells (no buffers)          77,402            76,636
Flip-flops                  17,205            19,719
Starting utilization        50.8%             57.3%
Placed utilization          58.1%             63.8%
North band                  67.9%             74.9%
WNS clk_core                -4.622 ns         -3.052 ns
TNS clk_core                -10,953 ns        -5,971 ns
WNS clk_pga                 +0.287 ns         +0.267 ns
WNS clk_pgb                 +0.826 ns         +0.676 ns
==========================  ================  ================

Global routing, the clock tree and the fast corner were not run.
