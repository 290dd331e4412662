.. ============================================================================
.. 003_first_clock_tree.rst  First clock tree, stopped by legalisation
.. ============================================================================

==================================================
Run 003: first clock tree, stopped in legalisation
==================================================

1 Setup
=======

The floorplan of run 002 was rebuilt from newer RTL (queue table and mapper
of about 23:50) and taken on to the clock tree. The core outline was still
the fixed 4,248.96 x 1,062.18 um of run 001.

2 What the tools reported
=========================

The newer RTL no longer fitted the outline. The floorplan check of the
placed database read::

   north         1106945      1488352     74.4
   spine          744644      1258882     59.2
   all           2002002      3135378     63.9
   FAIL band north is 74.4% dense, above 68.0%
   FAIL placed utilization 63.9% is above 62.0%
   FAIL starting utilization 56.9% is not 52.0%

The tree itself was built in 56 s, with 321 delay buffers for balancing. The
detailed placement that follows it then found no room in the group B
packer::

   [INFO DPL-0034] Detailed placement failed on the following 390 instances:
   [INFO DPL-0035]  g_group\[1\].packer.gen_context\[6\].gen_slot\[3\].beat_word\[14\]$_DFF_PN0_
   [INFO DPL-0035]  clkbuf_2_3_0_g_group\[1\].packer.gen_context\[1\].gen_slot\[3\].slot_clk
   [ERROR DPL-0036] Detailed placement failed.

Slow-corner slack at placement was -2.781 ns on clk_core (5,192 endpoints),
-0.236 ns on clk_pga and +0.084 ns on clk_pgb.

3 Diagnosis
===========

A fixed outline cannot follow an RTL that still grows. At 74% the north band
had no free sites left near the packer's clock gates, so the clock buffers
could not be legalised.

4 Fix
=====

``flow/scripts/core_size.tcl`` now sizes the core before the floorplan is
made. It takes the synthesised netlist without its buffers, adds the scan
twins and one tie cell for each tied pin, and sets the core to 52% of that
area plus the macros, four times as long as high. The north band takes a
share of 0.60 of the height between the south band and the SRAM rows,
which matches the share of the placed cells that the placer keeps in the
group band. Run 005 repeats the flow from an empty build folder.

The clock tree repair in ``flow/scripts/clock.tcl`` was not reached, so
insertion delay and skew are not known yet.
