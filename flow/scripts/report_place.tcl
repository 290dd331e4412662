# ============================================================================
# report_place.tcl  Slow-corner timing of the placed database
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_corner_libraries
read_db $::env(CHECK_ODB)
read_sdc $::env(PROJECT_ROOT)/constraints/kahayan_sbm_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_scaled_layer_rc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

puts [format "%-10s %10s %10s %10s %10s" clock wns_ns tns_ns failing hold_ns]
foreach clock $::functional_clocks {
  lassign [slack_summary [endpoint_slacks -path_delay max -corner slow -path_group $clock]] wns tns failing
  set worst_hold [lindex [slack_summary [endpoint_slacks -path_delay min -corner fast -path_group $clock]] 0]
  puts [format "%-10s %10.3f %10.3f %10d %10.3f" $clock $wns $tns $failing $worst_hold]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# One line a path: slack, cells after the launching register, start and end
foreach clock $::functional_clocks {
  puts "\nWorst endpoints of $clock, slow corner"
  set command [list report_checks -path_delay max -corner slow -path_group $clock \
    -group_path_count 10 -endpoint_path_count 1 -format full -digits 3]
  with_output_to_variable text $command
  foreach path [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
    regexp {Startpoint: (\S+)} $path -> start
    regexp {Endpoint: (\S+)} $path -> end
    regexp {\n\s*(-?[\d.]+)\s+slack} $path -> slack
    set cells {}
    foreach line [split $path "\n"] {
      if {[regexp {[\^v] (\S+)/(X|Y|Q|Q_N|A_DOUT\S*|B_DOUT\S*) \(} $line -> inst pin]} {
        lappend cells $inst
      }
    }
    set depth [llength [lsort -unique $cells]]
    if {![string match "*input port*" $path]} {
      incr depth -1
    }
    puts [format "  %7.3f  depth %2d  %s -> %s" $slack $depth $start $end]
  }
}

puts ""
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 3
