# ============================================================================
# checks_setup.tcl  Session setup shared by the layout checks
# ============================================================================

source [file dirname [info script]]/../flow/scripts/setup.tcl

set ::failures 0
set ::summary  {}

# One line of figures for the summary file, marked pass, FAIL or n/a
proc item {good message} {
  set line [format "%-4s %s" [expr {$good eq "n/a" ? "n/a" : $good ? "pass" : "FAIL"}] $message]
  puts $line
  lappend ::summary $line
  if {$good ne "n/a" && !$good} {
    incr ::failures
  }
}

proc fail {message} {
  item 0 $message
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL $variable is not set"
    exit 1
  }
  if {![file readable $::env($variable)]} {
    puts "FAIL $variable: $::env($variable) is missing"
    exit 1
  }
  return $::env($variable)
}

proc require_value {variable choices} {
  if {![info exists ::env($variable)] || $::env($variable) ni $choices} {
    puts "FAIL $variable must be one of $choices"
    exit 1
  }
  return $::env($variable)
}

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------

# One corner only, because a session with several corners mixes them in
# generated and propagated clock latencies. The parasitics come before the
# constraints: the port budgets count from the register clock pin at the
# mean arrival, which the SDC picks as it is read, and with no wires loaded
# it picked one whose arrival lay 0.17 ns off on run 037 (shift removal at
# group 1's port capture synchroniser read +0.026 ns, and -0.146 ns with
# the parasitics first, as sign-off reads it).
proc open_timing {corner} {
  open_netlist $corner
  read_parasitics
  read_constraints
}

proc open_design {corner} {
  open_netlist $corner
  read_constraints
}

proc open_netlist {corner} {
  set odb [require_file CHECK_ODB]
  require_file CHECK_SDC
  if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne "placement"} {
    require_file CHECK_PARASITICS
  }
  read_db $odb

  set cells "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"
  set srams "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
  set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $cells/sg13g2_stdcell_$cell_corner.lib
  foreach master [list $::bank_master $::link_master] {
    read_liberty $srams/${master}_$sram_corner.lib
  }
}

proc read_constraints {} {
  # Port budgets count from the built tree
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

proc read_parasitics {} {
  if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics "placement estimate"
  } else {
    set spef [require_file CHECK_PARASITICS]
    read_spef $spef
    set ::parasitics [file tail $spef]
  }
}

# The clock port behind a register or macro clock pin, found through the
# clock muxes and gates of the netlist
proc pin_domain {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set roots [clock_roots [$iterm getNet]]
  return [expr {[llength $roots] == 1 ? [lindex $roots 0] : ""}]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

proc finish {name} {
  if {[info exists ::env(CHECK_OUT)]} {
    set file [open $::env(CHECK_OUT) w]
    puts $file [join $::summary "\n"]
    close $file
  }
  if {$::failures} {
    puts "$name FAILED: $::failures"
    exit 1
  }
  puts "$name PASSED"
  exit 0
}
