# ============================================================================
# clock_slew.tcl  Slew at every clock tree pin against the SDC
# ============================================================================

source [file dirname [info script]]/checks_setup.tcl

set mode   [require_value CHECK_MODE {func shift}]
set corner [require_value CHECK_CORNER {slow fast}]

# ----------------------------------------------------------------------------
# Limits set by the constraints
# ----------------------------------------------------------------------------

# Every set_max_transition is recorded as the SDC is read, also from files
# that it sources, and then passed on unchanged.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string match -* $word]} {
        continue
      }
      if {$value eq ""} {
        set value $word
      } else {
        lappend objects {*}$word
      }
    }
    lappend ::clock_limits [list $value $objects]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

open_design $corner
set sdc_name [file tail $::env(CHECK_SDC)]

if {[llength $clock_limits] == 0} {
  item n/a [format "%-5s %-4s %s sets no clock-path transition limit (set_max_transition -clock_path), so no clock slew is judged in this mode" \
    $mode $corner $sdc_name]
  finish "CLOCK SLEW CHECK"
}

# ----------------------------------------------------------------------------
# Slew at the tree pins
# ----------------------------------------------------------------------------

# The tightest limit of each clock
foreach entry $clock_limits {
  lassign $entry value objects
  foreach clock $objects {
    set name [get_name $clock]
    if {![info exists limit($name)] || $value < $limit($name)} {
      set limit($name) $value
    }
  }
}

read_parasitics

# Every cell pin that the timer places in a clock network: buffers,
# inverters, muxes, gates and the clock pins of registers and macros
foreach name [array names limit] {
  set count($name) 0
  set worst($name) 0.0
  set worst_pin($name) ""
  set over($name) 0
}
foreach pin [get_pins -quiet *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    set name [get_name $clock]
    if {![info exists limit($name)]} {
      continue
    }
    incr count($name)
    if {$slew > $limit($name)} {
      incr over($name)
    }
    if {$slew > $worst($name)} {
      set worst($name) $slew
      set worst_pin($name) [get_full_name $pin]
    }
  }
}

foreach name [lsort [array names limit]] {
  if {$count($name) == 0} {
    fail [format "%-5s %-4s %-8s limit %.3f ns, but no clock pin found" $mode $corner $name $limit($name)]
    continue
  }
  item [expr {$over($name) == 0}] [format "%-5s %-4s %-8s pins %6d  worst slew %.3f ns (limit %.3f)  over the limit %d  at %s" \
    $mode $corner $name $count($name) $worst($name) $limit($name) $over($name) $worst_pin($name)]
}

puts "parasitics: $::parasitics"
finish "CLOCK SLEW CHECK"
