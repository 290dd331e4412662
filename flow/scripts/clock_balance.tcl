# ============================================================================
# clock_balance.tcl  Delay buffers that level the built clock trees
# ============================================================================

source $::env(FLOW_SCRIPTS)/trees.tcl

# The tree builder balances each tap and each gate on its own, so a gated
# register arrives later than a free one by the gate and its tree. Buffers
# go in front of each branch whose latest register is early, from the root
# down, so that every branch ends within one buffer of the latest register
# of its domain. The SRAM clock pins are left early on purpose.
# A pad costs 0.12 ns in front of a gate or a leaf buffer and up to 0.28 ns
# in front of an x16 trunk or tap cell at the slow corner. Counts take the
# upper figure and round down, so that the balance never overshoots and
# every branch ends within one step of the latest register. With the old
# step of 0.12 ns the pads at the trunk drew the core tree 0.18 ns past its
# target (run 033).
set ::balance_master sg13g2_buf_2
set ::balance_step   0.24
set balance_passes   3

# The output net of a tree node: a buffer, an inverter or a clock gate
proc node_output {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return ""
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  return [$output getNet]
}

# Latest slow-corner arrival of the registers below a pin, or an empty
# string where only SRAMs or nothing lie below
proc latest_below {iterm} {
  set key [$iterm getId]
  if {[dict exists $::latest_cache $key]} {
    return [dict get $::latest_cache $key]
  }
  set net [node_output $iterm]
  set latest ""
  if {$net eq ""} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set latest [get_property $pin arrival_max_rise]
      }
    }
  } elseif {$net ne "NULL"} {
    foreach load [clock_loads $net] {
      set below [latest_below $load]
      if {$below ne "" && ($latest eq "" || $below > $latest)} {
        set latest $below
      }
    }
  }
  dict set ::latest_cache $key $latest
  return $latest
}

proc delay_pin {iterm count} {
  lassign [pin_point $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    # Names already in the database are passed over, so that the balance
    # can run again on a balanced tree.
    while {[[ord::get_db_block] findInst "clock_delay_[incr ::delay_name]"] ne "NULL"} {
    }
    set name "clock_delay_$::delay_name"
    incr ::delay_count
    set inst [new_buffer $name $::balance_master $x $y [$iterm getNet]]
    [output_net_of $inst] setSigType CLOCK
    move_pin $iterm [output_net_of $inst]
  }
}

proc balance_below {iterm target added} {
  set latest [latest_below $iterm]
  if {$latest eq ""} {
    return
  }
  set count [expr {int(floor(($target - $latest - $added) / $::balance_step))}]
  if {$count > 0} {
    delay_pin $iterm $count
    set added [expr {$added + $count * $::balance_step}]
  }
  set net [node_output $iterm]
  if {$net eq "" || $net eq "NULL"} {
    return
  }
  foreach load [clock_loads $net] {
    if {[node_output $load] ne ""} {
      balance_below $load $target $added
    }
  }
}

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

# Each pass aims at the latest register as it stands. A pad takes an x16
# input off the net in front of it, so the branches above speed up, and a
# target kept from the first pass had every branch padded up to a time that
# no register still had.
set ::delay_count 0
set ::delay_name  0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  foreach clock $::functional_clocks {
    set before $::delay_count
    set ::latest_cache [dict create]
    set target [latest_below [[clock_mux_of $clock] findITerm A0]]
    set root [lindex [clock_loads [[[clock_mux_of $clock] findITerm X] getNet]] 0]
    balance_below $root $target 0.0
    puts [format "%s: pass %d toward %.3f ns, %d delay buffers" $clock $pass $target \
      [expr {$::delay_count - $before}]]
  }
  estimate_parasitics -placement
}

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
