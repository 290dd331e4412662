# ============================================================================
# check_constraints.tcl  Both modes' SDC read on the placed database
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_corner_libraries
read_db $::env(CHECK_ODB)

# A name that matches nothing prints a warning that the make rule catches.
# Every endpoint must be constrained in every mode.
foreach mode {func shift} {
  puts "mode $mode"
  sta::clear_sta
  read_sdc $::env(PROJECT_ROOT)/constraints/kahayan_sbm_$mode.sdc
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  puts $text
  if {[string trim $text] ne ""} {
    puts "UNCONSTRAINED in mode $mode"
  }
}
