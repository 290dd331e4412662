.. ============================================================================
.. 006_first_tree_with_repair.rst  Stock clock tree on the run 005 placement
.. ============================================================================

==========================================
Run 006: stock clock tree and its repair
==========================================

1 Setup
=======

The placement of run 005 was taken through ``make cts``: the stock tree
builder with clusters of 8 sinks within 60 um and buffers every 100 um, then
``flow/scripts/clock.tcl``, which reads the SDC again with the tree marked as
built and repairs setup and hold.

2 What the tools reported
=========================

The tree was built and legalised this time::

   Took 57 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 ...

The latency report of the clock script, before repair, read::

   Clock clk_core
      2.02         network latency g_bank[4].bank_port.pin_data[35]$_DFF_P_/CLK
              5.42 network latency g_reader[1].egress_reader.token_ram[8]$_DFF_PN0_/CLK
      2.02    5.42 latency
              3.40 skew
   Clock clk_pga
      1.07         network latency g_group[0].ingress_fifo.gen_entry[6].entry_data[228]$_DFF_PN0_/CLK
              2.96 network latency g_group[0].packer.gen_context[5].gen_slot[2].beat_word[1]$_DFF_PN0_/CLK
      1.07    2.96 latency
              1.89 skew

Repair then started from -3.606 ns on clk_core over 5,273 endpoints and
reached -1.460 ns after 540 passes in 13 minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.606 |     -264.8 |    -7454.5 |   5273 |
     540* |       5 |     270 |      134 |      0 |    88 |    +0.1% |   -1.460 |     -183.5 |    -3060.3 |   5273 |

The run was stopped there by hand, so no database of this stage was kept.

3 Diagnosis
===========

The tree misses the insertion limit (3.0 ns on the core clock, 2.7 ns on the
group clocks) and the skew limit (0.6 and 0.5 ns) by far. The largest
latencies sit behind clock gates (reader token RAM, packer beat words), so the
tree builder balances the gated branches too coarsely, and the core trunk
spans 2.2 mm from the south centre to each end. Repair of 5,273 endpoints
against a tree with 3.4 ns of spread does not converge in a useful time.

4 Fix, not yet done
===================

A trunk of the flow's own along the spine, with buffers placed by script on
the upper layers and taps at the channels and SRAM rows, and
clock_tree_synthesis -clk_nets on the tap nets only. The register stage in
the writers' event path must come first, since the repair spends its time on
the 35-cell paths.

5 Figures
=========

The figures of the tree are compared with the targets below.

==========================  ================  ================
Figure                      Run 006           Target
==========================  ================  ================
clk_core latency            2.02 to 5.42 ns   3.0 ns at most
clk_core skew               3.40 ns           0.6 ns at most
clk_pga latency             1.07 to 2.96 ns   2.7 ns at most
clk_pga skew                1.89 ns           0.5 ns at most
WNS clk_core after tree     -3.606 ns         -
WNS clk_core after repair   -1.460 ns, cut    0
==========================  ================  ================

Hold, the fast corner and the shift mode were not read after the tree.
