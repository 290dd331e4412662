# ============================================================================
# report_clock.tcl  Clock latency, slack and reset timing per domain
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

# In a stage session the design, both corners, the SDC and the parasitics
# are loaded already. Alone, it reads CHECK_ODB with placement parasitics.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_corner_libraries
  read_db $::env(CHECK_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/kahayan_sbm_func.sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_scaled_layer_rc
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# A stage reads the SDC that ORFS wrote, which no longer sources the
# sign-off helper.
if {[namespace exists ::clock_arrival] == 0} {
  source /opt/signoff/sdc.tcl
}

# Each register's latency is midway between its early and late arrival.
# The SRAM clock pins are listed apart, since they are early on purpose.
set macro_masters [::clock_arrival::macros]
set registers [::clock_arrival::latencies $macro_masters]
puts "\nClock latency of the registers (ns, midway between early and late)"
puts [format "%-9s %-6s %7s %7s %7s %7s %7s" clock corner min mean max spread count]
foreach clock $::functional_clocks {
  if {![dict exists $registers $clock]} {
    puts [format "%-9s no register reached" $clock]
    continue
  }
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} [dict get $registers $clock] {
      if {[dict exists $corners $corner]} {
        lappend values [expr {[dict get $corners $corner] * 1e9}]
      }
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-9s %-6s %7.3f %7.3f %7.3f %7.3f %7d" $clock $corner $low $mean $high \
      [expr {$high - $low}] [llength $values]]
  }
}

puts "\nSRAM clock pins (ns, late arrival)"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet "[$inst getName]/*CLK"] {
      if {[string match *BIST* [get_full_name $pin]]} {
        continue
      }
      puts [format "  %-45s slow %.3f fast %.3f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts "\nSlack per clock (setup at slow, hold at fast; ns)"
puts [format "%-9s %8s %10s %7s %8s %10s %7s" clock wns tns failing hold hold_tns failing]
foreach clock $::functional_clocks {
  lassign [slack_summary [endpoint_slacks -path_delay max -corner slow -path_group $clock]] wns tns failing
  lassign [slack_summary [endpoint_slacks -path_delay min -corner fast -path_group $clock]] hold hold_tns hold_failing
  puts [format "%-9s %8.3f %10.1f %7d %8.3f %10.1f %7d" $clock $wns $tns $failing $hold $hold_tns $hold_failing]
}

puts "\nReset recovery at slow and removal at fast per domain (ns)"
puts [format "%-9s %9s %7s %9s %7s" clock recovery pins removal pins]
foreach clock $::functional_clocks {
  set recovery [endpoint_slacks -path_delay max -corner slow -path_group asynchronous -to [get_clocks $clock]]
  set removal  [endpoint_slacks -path_delay min -corner fast -path_group asynchronous -to [get_clocks $clock]]
  puts [format "%-9s %9.3f %7d %9.3f %7d" $clock [lindex [slack_summary $recovery] 0] [llength $recovery] \
    [lindex [slack_summary $removal] 0] [llength $removal]]
}
