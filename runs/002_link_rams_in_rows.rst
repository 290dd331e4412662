.. ============================================================================
.. 002_link_rams_in_rows.rst  Link RAMs moved into the SRAM rows
.. ============================================================================

=========================================
Run 002: link RAMs in the SRAM rows
=========================================

1 Change
========

This run carries the fix of run 001. Each link RAM sits at the centre of its
SRAM row, the north band is 352.98 um and the spine 296.28 um high, the
channels are 118.07 um wide, and global placement is timing driven only. The
RTL is newer than in run 001: the FIFO storage now sits behind one clock gate
per entry, and the group inputs are registered.

2 What the tools reported
=========================

Global placement took 352 s instead of 810 s::

   Took 352 seconds: global_placement -density 0.6 ... -timing_driven ...

The floorplan check passed::

   band        cells_um2     free_um2 util_pct
   north         1011221      1488352     67.9
   row_n           54510       135551     40.2
   spine          674663      1258882     53.6
   row_s           55274       135551     40.8
   south           25217       117042     21.5
   all           1820885      3135378     58.1
   ok   starting utilization 50.8%
   FLOORPLAN CHECK PASSED

A global route of the placed database, with Metal2 derated by 65%, Metal3 by
50% and the upper layers by 15%, ended without overflow::

   Metal2          282983        187814           66.37%             0 /  0 /  0
   Metal3          498796        309368           62.02%             0 /  0 /  0
   Total          2669871        981277           36.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9136411 um

scan_en no longer shows up as a net of 17,545 loads.

3 Diagnosis
===========

The group clocks now meet. clk_core misses by 4.6 ns on paths of 47 to 48
cells from the writers to the bank pin registers, which no placement can
close. They were handed to the RTL.

The north band is still the densest. The placer draws core registers towards
the group FIFOs: 0.146 mm2 of queue table registers and most of writer 1 and
reader 1 lie in the north band, while part of group A sits in the spine.
Flat synthesis leaves the combinational cells without a module name, so
fences by unit can only hold the registers. This is left open.

The spoiled copy of this database (make check-floorplan-bad: bank 0 mirrored,
pga_in_tvalid moved to the east half) failed the check as intended. Mirroring
about the origin also moved the bank down onto the cells below it::

   FAIL bank 0 is MX at y 334.08, expected R0 at y 334.08
   FAIL 4528 cells in macro keep-outs
   FAIL pin pga_in_tvalid at (4169.2, 1076.9) on Metal2 is on the wrong side
   FLOORPLAN CHECK FAILED: 13

4 Figures
=========

The figures of runs 001 and 002 are compared below.

==========================  ================  ================
Figure                      Run 001           Run 002
==========================  ================  ================
Starting utilization        52.9%             50.8%
Placed utilization          59.5%             58.1%
North band                  72.6%             67.9%
Spine                       54.1%             53.6%
Global placement            810 s             352 s
RTL to placement            24 min 28 s       16 min 2 s
Global route overflow       not measured      0
WNS clk_core                -4.464 ns         -4.622 ns
TNS clk_core                -10,214 ns        -10,953 ns
WNS clk_pga                 -0.642 ns         +0.287 ns
WNS clk_pgb                 -0.775 ns         +0.826 ns
==========================  ================  ================

The clock tree, routing and the fast corner after the tree were not run.
