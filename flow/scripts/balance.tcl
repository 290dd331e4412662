# ============================================================================
# balance.tcl  Delay buffers that level the clock trees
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

# Each pass aims at the latest register as it stands. A pad takes an x16
# input off the net in front of it, so the branches above speed up, and a
# target kept from the first pass had every branch padded up to a time that
# no register still had.
proc balance_clocks {passes parasitics} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    foreach clock $::functional_clocks {
      set before $::delay_count
      set ::latest_cache [dict create]
      set target [latest_below [[clock_mux_of $clock] findITerm A0]]
      set root [lindex [clock_loads [[[clock_mux_of $clock] findITerm X] getNet]] 0]
      balance_below $root $target 0.0
      puts [format "%s: pass %d toward %.3f ns, %d delay buffers" $clock $pass $target \
        [expr {$::delay_count - $before}]]
    }
    estimate_parasitics $parasitics
  }
}

set ::delay_count 0
set ::delay_name  0
