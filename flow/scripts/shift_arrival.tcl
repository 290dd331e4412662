# ============================================================================
# shift_arrival.tcl  Scan shift timing of one corner in a session
# ============================================================================

# Run alone on a copy of the database, one corner a session, because a
# session with several corners mixes them in clock latencies and the
# functional constraints cannot be replaced in the flow's own session.
# SHIFT_TASK arrival prints one line for each domain: mean, earliest and
# latest late arrival of its registers' clock pins in ns. SHIFT_TASK hold
# prints the worst hold slack and the failing endpoints, and with
# SHIFT_REPAIR 1 repairs hold and writes its changes to SHIFT_EDITS.
source $::env(FLOW_SCRIPTS)/setup.tcl

set corner $::env(SHIFT_CORNER)
set task   [expr {[info exists ::env(SHIFT_TASK)] ? $::env(SHIFT_TASK) : "arrival"}]
set cells  "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib"
set srams  "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
define_corners $corner
read_liberty -corner $corner $cells/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib
foreach master [list $::bank_master $::link_master] {
  read_liberty -corner $corner $srams/${master}_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib
}
read_db $::env(SHIFT_ODB)

# The port budgets count from the register clock pin at the mean arrival,
# which the SDC picks as it is read, so the hold task reads it after the
# parasitics, as sign-off does (with the SDC first, shift removal at group
# 1's port capture synchroniser read +0.026 ns on run 037, and -0.146 ns
# in sign-off).
proc read_shift_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/kahayan_sbm_shift.sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Clock arrival per domain
# ----------------------------------------------------------------------------

if {$task eq "arrival"} {
  read_shift_constraints
  set_scaled_layer_rc $corner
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
  exit
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Parasitics as the flow's own session has them: the placement estimate
# with sign-off's scale, or the ECO's extraction
if {$::env(SHIFT_PARASITICS) eq "placement"} {
  set_scaled_layer_rc $corner
  estimate_parasitics -placement
} else {
  read_spef -corner $corner "[file rootname $::env(SHIFT_PARASITICS)]_$corner.spef"
}
read_shift_constraints

proc hold_line {corner stage} {
  lassign [slack_summary [endpoint_slacks -path_delay min]] worst total failing
  puts [format "shift_hold %s %s %.4f %d" $corner $stage $worst $failing]
}

hold_line $corner before
if {!$::env(SHIFT_REPAIR)} {
  exit
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [$net getName] 1
}

set kept 0
set in [open $::env(SHIFT_CRITICAL) r]
while {[gets $in name] >= 0} {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL"} {
    $net setDoNotTouch 1
    incr kept
  }
}
close $in
puts "shift hold: $kept nets kept for functional setup"

if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
hold_line $corner repaired

# Changes, in the order in which they are made again: nets, new cells,
# resized cells, pins of the new nets and new cells, removed cells
set new_nets {}
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]]} {
    lappend new_nets $net
  }
}
set lines [lmap net $new_nets {list net [$net getName]}]
set pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend lines [list inst $name $master {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend pins [list pin $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
    }
  } elseif {[dict get $masters $name] ne $master} {
    lappend lines [list master $name $master]
  }
  dict unset masters $name
}
foreach net $new_nets {
  foreach iterm [$net getITerms] {
    lappend pins [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}
lappend lines {*}[lsort -unique $pins]
foreach name [dict keys $masters] {
  lappend lines [list remove $name]
}
set out [open $::env(SHIFT_EDITS) w]
puts $out [join $lines \n]
close $out
