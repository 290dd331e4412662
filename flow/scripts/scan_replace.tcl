# ============================================================================
# scan_replace.tcl  Swap every register for its scan twin
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

# The swap must come before the power grid, since scan_replace stops on a
# database that holds one. Chains are stitched after global placement.
scan_replace

# scan_replace builds new instances, and exceptions that named the old ones
# are left empty. Read the constraints afresh so that the floorplan's SDC
# names the scan registers.
sta::clear_sta
read_sdc $::env(SDC_SOURCE)

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[is_scan_register $inst]} {
    incr scan
  } else {
    puts "register without scan: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan registers $scan, other registers $plain"
if {$plain > 0} {
  error "$plain registers have no scan twin"
}
