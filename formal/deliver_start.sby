# ============================================================================
# deliver_start.sby  A held dequeue never starts a reader context
# ============================================================================

[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang --top harness sbm_pkg.sv sbm_core_pkg.sv clock_gate_stub.sv sbm_queue_table.sv sbm_egress_reader.sv deliver_start_harness.sv
prep -top harness

[files]
../rtl/sbm_pkg.sv
../rtl/sbm_core_pkg.sv
../rtl/sbm_queue_table.sv
../rtl/sbm_egress_reader.sv
clock_gate_stub.sv
deliver_start_harness.sv
