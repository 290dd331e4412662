# ============================================================================
# spoil_clock_tree.tcl  Bad database for the clock tree check
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

# One core register taken off its leaf and clocked straight from the clock
# mux, ahead of the whole tree
set mux [$block findInst core_clock_mux.u_mux]
if {$mux eq "NULL"} {
  error "no instance core_clock_mux.u_mux"
}
set root [[$mux findITerm X] getNet]
foreach inst [$block getInsts] {
  if {![is_scan_register $inst] || [register_domain $inst] ne "clk_core"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $root} {
    $clock_pin disconnect
    $clock_pin connect $root
    puts "[$inst getName] clocked from [$root getName]"
    set note [open $::env(SPOIL_NOTE) w]
    puts $note [$inst getName]
    close $note
    break
  }
}

write_db $::env(SPOIL_OUT)
