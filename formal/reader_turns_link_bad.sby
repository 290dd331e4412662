# ============================================================================
# reader_turns_link_bad.sby  Link pointer moved only while no link read is picked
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
../build/formal/spoiled/reader_turns_link/sbm_egress_reader.sv
reader_harness.sv
