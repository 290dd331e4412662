# ============================================================================
# shift_arrival.tcl  Scan clock arrival per domain in shift mode
# ============================================================================

# Run alone on a database of the clock tree stage, one corner a session,
# because a session with several corners mixes them in clock latencies.
# Prints one line for each domain: mean, earliest and latest late arrival
# of its registers' clock pins in ns.
source $::env(FLOW_SCRIPTS)/setup.tcl

set corner $::env(SHIFT_CORNER)
set cells  "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"
set srams  "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
read_liberty $cells/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
foreach master [list $::bank_master $::link_master] {
  read_liberty $srams/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
}
read_db $::env(SHIFT_ODB)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/kahayan_sbm_shift.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set arrivals [dict create]
foreach pin [all_registers -clock [get_clocks clk_scan] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set roots [clock_roots [$iterm getNet]]
  if {[llength $roots] == 1} {
    dict lappend arrivals [lindex $roots 0] [get_property $pin arrival_max_rise]
  }
}
dict for {domain values} $arrivals {
  puts [format "shift_arrival %s %s %.4f %.4f %.4f %d" $corner $domain \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
