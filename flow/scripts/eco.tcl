# ============================================================================
# eco.tcl  Timing repair of the routed layout
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_corner_libraries
read_db $::env(ECO_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_scaled_layer_rc
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/route_capacity.tcl

# The routed layout is extracted in a session of its own. After
# extract_parasitics in this session, the detailed router met 453,231
# violations at 30% of its first iteration on run 027's unchanged layout,
# and 1,641 without it (runs 030 and 031).
read_extracted_parasitics $::env(ECO_RESULTS)/eco_before.spef

# The port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)

set block [ord::get_db_block]

report_state "Before the repair (extracted, slow setup, fast hold)"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell's master and place and every net's pins are noted first, so
# that only the cells the repair adds or changes are legalised and only
# the nets whose pins changed or moved lose their wires.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

remove_fillers

set cells_before [cell_masters]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# The electrical repair runs with the scan controls released, since
# repair_design leaves a constant net alone. The antenna diodes leave their
# nets for it and join them again after it: the resizer counts each diode
# pin in the net's fanout against the library's limit of 8, which sign-off
# does not, and it buffered 171 nets (259 cells) for that alone on run 060's
# layout. The repair then reads each net without its diodes' 1.1 fF pins,
# which the load margin covers for five diodes on a 64 fF SRAM output.
if {$::env(ECO_DESIGN_REPAIR) == 1} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      set iterm [$inst findITerm A]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend diodes [list $inst [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "ECO: [llength $diodes] antenna diodes held out of the electrical repair"

  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  set_case_analysis 0 [get_ports {scan_en scan_mode}]

  foreach diode $diodes {
    lassign $diode inst net_name
    [$inst findITerm A] connect [$block findNet $net_name]
  }
  report_check_types -max_slew -max_capacitance -max_fanout
}

# The resizer cannot buffer here: it builds a buffered net from the global
# routes, which a routed net's guides do not match (RSZ-0074). Slow stages
# on paths within the stage margin are therefore strengthened by script
# before sizing, whose own reading is not to be trusted here: on run 057's
# layout it read paths at +0.03 ns that run 059's routes gave -0.24 ns.
strengthen_slow_stages $::env(ECO_STAGE_MARGIN) $::env(ECO_STAGE_SLOWEST) eco

# Note that the timing read after this is pessimistic on the buffered paths.
# The driver's net keeps its extracted wire while it now ends at the buffer
# beside it, and the buffer's new net has no wire, so each buffer reads as
# added delay. Run 060's sizing saw 154 endpoints under its margin after
# 42 buffers, against 66 before them.

# Setup repair runs only when ECO_SETUP_ARGS asks for it. On a layout that
# misses setup by far it did not end, and the tree and global-route stages
# have repaired setup already.
if {[info exists ::env(ECO_SETUP_ARGS)] && $::env(ECO_SETUP_ARGS) ne ""} {
  repair_timing -setup {*}$::env(ECO_SETUP_ARGS) -verbose
}
repair_timing -hold -hold_margin 0.05 -verbose

# Shift hold, in child sessions on the extraction of the layout before
# the repair. The cells that it adds are legalised and routed below with
# the rest.
repair_shift_hold $::env(ECO_RESULTS) $::env(ECO_RESULTS)/eco_before.spef 0.05

# ----------------------------------------------------------------------------
# Legalisation of the changed cells
# ----------------------------------------------------------------------------

place_changed_cells $cells_before
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set extended 0
foreach net [nets_with_extended_points] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $changed [$net getName]]} {
    dict set changed [$net getName] $net
    incr extended
  }
}
set rerouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $rerouted nets routed again ($extended of them for their extended points only)"

# A few extra iterations only: the overflow that the first route left at
# SRAM row N is still there, and the changed nets are few.
global_route -end_incremental -allow_congestion -congestion_iterations 5

# The detailed router's TopMetal1 tracks, as in the routing stage
source $::env(FLOW_SCRIPTS)/topmetal_tracks.tcl

source $::env(FLOW_SCRIPTS)/eco_route_$::env(ECO_ROUTE).tcl

source $::env(FLOW_SCRIPTS)/eco_result.tcl
