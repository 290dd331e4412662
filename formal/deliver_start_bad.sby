# ============================================================================
# deliver_start_bad.sby  Hold released without waiting for its slot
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
../build/formal/spoiled/deliver_start/sbm_queue_table.sv
../rtl/sbm_egress_reader.sv
clock_gate_stub.sv
deliver_start_harness.sv
