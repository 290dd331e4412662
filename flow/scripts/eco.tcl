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

# The electrical repair runs only when ECO_DESIGN_REPAIR is 1, with the scan
# controls released, since repair_design leaves a constant net alone. On a
# routed layout the resizer counts antenna diodes in a net's fanout, which
# sign-off does not: it buffered 133 nets for that alone on run 057, and 171
# nets (259 buffers) on run 060's layout with set_max_fanout 1000 on the
# design, since the library's own limit of 8 still holds on each pin.
if {[info exists ::env(ECO_DESIGN_REPAIR)] && $::env(ECO_DESIGN_REPAIR) == 1} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# The resizer cannot buffer here: it builds a buffered net from the global
# routes, which a routed net's guides do not match (RSZ-0074). A logic cell
# that drives a long wire slowly (run 059: a nor4_2 driving 110 fF in
# 1.25 ns and a nand2_2 driving 172 fF in 0.68 ns on the worst clk_core
# path) therefore gets a buffer beside it on each path within the stage
# margin of missing. Buffers and inverters are left to sizing. This comes
# before sizing, whose own reading is not to be trusted here: on run 057's
# layout it read those paths at +0.03 ns, and run 059's routes gave them
# -0.24 ns, since one net on them went from 129 to 236 fF when it was routed
# again and a buffer that sizing had doubled (buf_8 to buf_16) slowed its
# driver by more than it gained.
proc buffer_slow_stages {margin slowest} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set done [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    # The launch stage (clock to output) is left out
    set previous_cell ""
    set previous_arrival 0.0
    set points [lrange [get_property $path_end points] 1 end]
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        set cell_name ""
      } else {
        set cell_name [get_full_name $cell]
      }
      if {$cell_name ne "" && $cell_name eq $previous_cell && [get_property $pin direction] eq "output"
          && $arrival - $previous_arrival > $slowest && ![dict exists $done $cell_name]
          && ![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
        dict set done $cell_name 1
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        set net [get_nets -of_objects $pin]
        set index [dict size $done]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_stage_buffer_$index -net_name eco_stage_net_$index
        puts "ECO: buffer after $cell_name ([format %.3f [expr {$arrival - $previous_arrival}]] ns) on the path to [get_full_name [get_property $path_end endpoint]]"
      }
      set previous_cell $cell_name
      set previous_arrival $arrival
    }
  }
  return [dict size $done]
}
buffer_slow_stages $::env(ECO_STAGE_MARGIN) $::env(ECO_STAGE_SLOWEST)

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
