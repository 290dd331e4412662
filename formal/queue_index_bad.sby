# ============================================================================
# queue_index_bad.sby  Reader that takes untagged link results
# ============================================================================

[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang --top harness sbm_pkg.sv sbm_core_pkg.sv sbm_egress_reader.sv reader_harness.sv
prep -top harness

[files]
../rtl/sbm_pkg.sv
../rtl/sbm_core_pkg.sv
../build/formal/spoiled/queue_index/sbm_egress_reader.sv
reader_harness.sv
