# ============================================================================
# reset_timing.tcl  Recovery or removal slack of each reset domain
# ============================================================================

source [file dirname [info script]]/checks_setup.tcl

set mode   [require_value CHECK_MODE {func shift}]
set corner [require_value CHECK_CORNER {slow fast}]
open_timing $corner

# Recovery binds at the slow corner and removal at the fast one
set role   [dict get {slow recovery fast removal} $corner]
set bound  [dict get {slow max fast min} $corner]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Every asynchronous reset pin that is not tied to a constant must be timed
set reset_pins {}
foreach pin [get_pins -quiet */RESET_B] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [output_iterm $net]
  if {$driver ne "" && [is_tie [$driver getInst]]} {
    continue
  }
  dict set reset_pins [get_full_name $pin] $pin
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# A domain is the register or port that launches the reset. A pin behind a
# gate of two resets belongs to both, so each domain is timed on its own.
proc source_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

set ends [find_timing_paths -path_delay $bound -path_group asynchronous \
            -group_path_count 1000000 -endpoint_path_count 1]
set timed {}
set endpoints {}
foreach path_end $ends {
  if {[$path_end check_role] ne $role} {
    continue
  }
  set endpoint [get_property $path_end endpoint]
  dict set timed [get_full_name $endpoint] 1
  lappend endpoints $endpoint
}
set starts {}
foreach start [get_fanin -to $endpoints -flat -startpoints_only] {
  dict set starts [get_full_name $start] $start
}
if {[dict size $starts] == 0} {
  fail [format "%-5s %-4s no %s check found" $mode $corner $role]
}

foreach {name start} $starts {
  set paths [find_timing_paths -path_delay $bound -from $start -path_group asynchronous \
               -group_path_count 1000000 -endpoint_path_count 1]
  set worst 1e9
  set count 0
  set clocks {}
  foreach path_end $paths {
    if {[$path_end check_role] ne $role} {
      continue
    }
    incr count
    set slack [get_property $path_end slack]
    dict set clocks [get_name [$path_end target_clk]] 1
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$count == 0} {
    fail [format "%-5s %-4s %-8s from %s: no %s check" $mode $corner $role [source_name $start] $role]
    continue
  }
  item [expr {$worst >= 0.0}] [format "%-5s %-4s %-8s from %-45s to %-17s pins %5d  worst slack %+.3f ns at %s" \
    $mode $corner $role [source_name $start] [join [dict keys $clocks] ,] $count $worst $worst_pin]
}

# ----------------------------------------------------------------------------
# Synchronizer inputs
# ----------------------------------------------------------------------------

# The raw reset pins reach the synchronizers' own reset pins, which are
# bounded by set_max_delay instead of a recovery or removal check.
set bounded {}
set covered {}
foreach {name pin} $reset_pins {
  if {![dict exists $timed $name]} {
    lappend bounded $pin
  }
}
if {[llength $bounded]} {
  set worst 1e9
  set count 0
  foreach path_end [find_timing_paths -path_delay max -to $bounded -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} {
      continue
    }
    incr count
    dict set covered [get_full_name [get_property $path_end endpoint]] 1
    set slack [get_property $path_end slack]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$count} {
    item [expr {$worst >= 0.0}] [format "%-5s %-4s %-8s %-50s %-17s pins %5d  worst slack %+.3f ns at %s" \
      $mode $corner "bound" "set_max_delay to synchronizer resets" "" $count $worst $worst_pin]
  }
}

set open_pins {}
foreach pin $bounded {
  if {![dict exists $covered [get_full_name $pin]]} {
    lappend open_pins [get_full_name $pin]
  }
}
item [expr {[llength $open_pins] == 0}] [format "%-5s %-4s %-8s reset pins %d not tied, %d with a %s check, %d bounded, %d with neither%s" \
  $mode $corner "all" [dict size $reset_pins] [dict size $timed] $role [expr {[llength $bounded] - [llength $open_pins]}] \
  [llength $open_pins] [expr {[llength $open_pins] ? " ([lrange $open_pins 0 4])" : ""}]]

puts "parasitics: $::parasitics"
finish "RESET TIMING CHECK"
