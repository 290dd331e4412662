.. ============================================================================
.. 010_pipelined_rtl.rst  Placement of the pipelined core RTL
.. ============================================================================

=================================================
Runs 010 and 011: the pipelined core at placement
=================================================

1 Setup
=======

Both runs placed the RTL with the new register stages from an empty build
folder, at 4 threads, with the flow of run 005. Run 010 placed an early
state of the change, with the queue table's registered event updates, the
reader's registered read pick and the mapper's admission from registers.
Run 011 placed a later state, close to the RTL committed at e846c8d, whose
queue table had one more edit after the run started.

2 What the report showed
========================

The 35-cell path from the writers' events to the queue entries is gone. Run
010's worst paths were the dequeue input to sch_q_ready and one reader's
pick into the other reader's free registers::

   -1.352  depth 11  sch_deq_queue[1] -> queue_table.sch_q_ready[62]$_DFF_PN0_
   -1.037  depth 24  g_reader[0].egress_reader.pick_valid$_DFF_PN0_ -> g_reader[1].egress_reader.spare_cell[9]$_DFFE_PN0P_

Run 011 moved the worst path to the bank pin data::

   -1.423  depth 23  g_reader[1].egress_reader.pick_valid$_DFF_PN0_ -> g_bank[5].bank_port.pin_data[55]$_DFF_P_

The dequeue input has 4.3 ns of its budget outside the block, so 11 levels
from the pin to sch_q_ready do not fit. The reader's pick reaches the bank
pin registers through the mapper's grant in 23 levels, where about 20 fit.

3 Figures
=========

The slow-corner figures with ideal clocks are compared below.

=================  ===============  ===============  ===============
Figure             Run 005          Run 010          Run 011
=================  ===============  ===============  ===============
WNS clk_core       -3.030 ns        -1.352 ns        -1.423 ns
TNS clk_core       -4,570 ns        -118 ns          -143 ns
Failing endpoints  4,181            434              386
WNS clk_pga        +0.083 ns        +0.520 ns        +0.050 ns
WNS clk_pgb        +0.101 ns        +0.593 ns        +0.259 ns
=================  ===============  ===============  ===============

Neither run reached the goal of about -0.43 ns on clk_core. The next steps
are a register on the dequeue input ahead of the sch_q_ready update and a
grant that reaches the bank pins from registers only.
