# ============================================================================
# reader_turns.sby  Lookups and link reads served in rotating order
# ============================================================================

[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang -D READER_TURNS --top harness sbm_pkg.sv sbm_core_pkg.sv sbm_egress_reader.sv reader_harness.sv
prep -top harness

[files]
../rtl/sbm_pkg.sv
../rtl/sbm_core_pkg.sv
../rtl/sbm_egress_reader.sv
reader_harness.sv
