# ============================================================================
# queue_index.sby  Reader queue index read only after a start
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
../rtl/sbm_egress_reader.sv
reader_harness.sv
