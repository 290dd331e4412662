# ============================================================================
# clock_balance.tcl  Delay buffers that level the built clock trees
# ============================================================================

source $::env(FLOW_SCRIPTS)/balance.tcl

# The core trunk was kept from the tree builder's inverter cloning. Its
# nets become clock nets here, since the estimate gives a signal net the
# signal wire whatever it carries.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match clk_core_* [$inst getName]]} {
    $inst setDoNotTouch 0
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      [$output getNet] setSigType CLOCK
    }
  }
}
estimate_parasitics -placement

balance_clocks 3 -placement

# ----------------------------------------------------------------------------
# Scan clock legs
# ----------------------------------------------------------------------------

# In shift mode clk_scan reaches each domain through its own leg, and the
# legs of the earlier domains get delay buffers in front of the buffer
# beside their mux. The arrivals are measured in shift mode, with the shift
# constraints' case analysis, by a child session for each corner on a copy
# of this database, since the functional constraints of this session
# select the functional clocks.
proc shift_arrivals {} {
  set odb $::env(RESULTS_DIR)/4_1_shift_probe.odb
  write_db $odb
  set ::env(SHIFT_ODB) $odb
  set executable [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set sessions {}
  foreach corner {slow fast} {
    set ::env(SHIFT_CORNER) $corner
    lappend sessions [open "|$executable -no_init -no_splash -exit -threads 1 $::env(FLOW_SCRIPTS)/shift_arrival.tcl 2>@1" r]
  }
  set arrivals [dict create]
  foreach session $sessions {
    while {[gets $session line] >= 0} {
      if {[lindex $line 0] eq "shift_arrival"} {
        lassign $line - corner domain mean earliest latest count
        dict set arrivals $corner $domain [list $mean $earliest $latest]
      }
    }
    close $session
  }
  file delete $odb
  foreach corner {slow fast} {
    dict for {domain values} [dict get $arrivals $corner] {
      puts [format "shift %-4s %-8s mean %.3f ns, %.3f to %.3f ns" $corner $domain {*}$values]
    }
  }
  return $arrivals
}

set leg_ends [dict create]
foreach inst $::scan_leg_ends {
  dict set leg_ends clk_[lindex [split [$inst getName] _] 2] $inst
}

# The first pass pads each leg toward the latest domain at the slow
# corner. A delay buffer is relatively faster at the fast corner than the
# trees are, so the second pass measures each leg's step at both corners
# and adds the mean of the counts that each corner asks for.
proc leg_counts {arrivals steps} {
  set counts [dict create]
  foreach corner {slow fast} {
    set means [dict map {domain values} [dict get $arrivals $corner] {lindex $values 0}]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict for {domain mean} $means {
      dict set counts $domain $corner [expr {($target - $mean) / [dict get $steps $domain $corner]}]
    }
  }
  return $counts
}

set steps [dict create]
foreach domain [dict keys $leg_ends] {
  dict set steps $domain [dict create slow 0.12 fast 0.048]
}
set shift_before [shift_arrivals]
set leg_added [dict create]
dict for {domain counts} [leg_counts $shift_before $steps] {
  set count [expr {int(floor([dict get $counts slow]))}]
  if {$count > 0 && [dict exists $leg_ends $domain]} {
    delay_pin [[dict get $leg_ends $domain] findITerm A] $count
    dict set leg_added $domain $count
  }
}
puts "clk_scan: pass 1, delay buffers on the legs: $leg_added"
estimate_parasitics -placement

set shift_after [shift_arrivals]
dict for {domain count} $leg_added {
  foreach corner {slow fast} {
    set change [expr {[lindex [dict get $shift_after $corner $domain] 0] - [lindex [dict get $shift_before $corner $domain] 0]}]
    if {$change > 0} {
      dict set steps $domain $corner [expr {$change / $count}]
    }
  }
}
set leg_added [dict create]
dict for {domain counts} [leg_counts $shift_after $steps] {
  set count [expr {int(round(([dict get $counts slow] + [dict get $counts fast]) / 2))}]
  if {$count > 0 && [dict exists $leg_ends $domain]} {
    delay_pin [[dict get $leg_ends $domain] findITerm A] $count
    dict set leg_added $domain $count
  }
}
puts "clk_scan: pass 2, delay buffers on the legs: $leg_added"
estimate_parasitics -placement
shift_arrivals
