# ============================================================================
# scan_stitch.tcl  Scan chains by domain and location
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Registers by domain
# ----------------------------------------------------------------------------

foreach clock $::functional_clocks {
  set registers($clock) {}
}
foreach inst [$block getInsts] {
  if {![is_scan_register $inst]} {
    continue
  }
  set domain [register_domain $inst]
  if {$domain eq ""} {
    error "register [$inst getName] has no single functional clock"
  }
  lappend registers($domain) [list {*}[centre $inst] $inst]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each domain is cut into slices of equal count from west to east, one slice
# a chain. A chain climbs north through the half of its slice nearest to its
# ports and comes back south through the other half, in strips of four rows.
set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_en_net [port_net scan_en]

foreach clock $::functional_clocks {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    if {[chain_domain $chain] eq $clock} {
      lappend chains $chain
    }
  }
  set members [lsort -integer -index 0 $registers($clock)]
  set total   [llength $members]
  set count   [llength $chains]

  foreach chain $chains {
    set slot  [lsearch -exact $chains $chain]
    set slice [lrange $members [expr {$slot * $total / $count}] [expr {($slot + 1) * $total / $count - 1}]]
    set split [expr {[llength $slice] / 2}]
    set near  [lrange $slice 0 [expr {$split - 1}]]
    set far   [lrange $slice $split end]
    if {[chain_side $chain] eq "east"} {
      lassign [list [lreverse $far] [lreverse $near]] near far
    }

    set order {}
    foreach {half direction} [list $near increasing $far decreasing] {
      set strips {}
      foreach entry $half {
        lassign $entry x y inst
        dict lappend strips [expr {$y / $strip}] $entry
      }
      set keys [lsort -integer -$direction [dict keys $strips]]
      set flip 0
      foreach key $keys {
        set row [lsort -integer -index 0 [dict get $strips $key]]
        if {$flip} {
          set row [lreverse $row]
        }
        foreach entry $row {
          lappend order [lindex $entry 2]
        }
        set flip [expr {!$flip}]
      }
    }

    # Move the nearest ordinary register to the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $order $index] $clock]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchroniser first stages"
    }
    set order [list {*}[lreplace $order $index $index] [lindex $order $index]]

    # Stitch
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      attach [$inst findITerm SCD] $previous
      attach [$inst findITerm SCE] $scan_en_net
      set previous [output_net $inst]
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        set driver [output_iterm $old_net]
        odb::dbNet_destroy $old_net
        if {$driver ne "" && [is_tie [$driver getInst]]} {
          odb::dbInst_destroy [$driver getInst]
        }
      }
    }
    puts "scan chain $chain ($clock): [llength $order] registers, ends on [[lindex $order end] getName]"
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Placement buffered the ports before the chains reached the scan ports, so
# each scan port gets its buffer here, and the top level sees one known
# cell at every pin.
source $::env(FLOW_SCRIPTS)/trees.tcl

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    continue
  }
  set net [$bterm getNet]
  if {$direction eq "in"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [new_buffer scan_in_buffer_$chain sg13g2_buf_2 {*}[bterm_point $bterm] $net]
    foreach iterm $loads {
      attach $iterm [output_net_of $buffer]
    }
  } else {
    set buffer [new_buffer scan_out_buffer_$chain sg13g2_buf_2 {*}[bterm_point $bterm] $net]
    $bterm disconnect
    $bterm connect [output_net_of $buffer]
  }
  incr port_buffers
}
puts "scan port buffers: $port_buffers"
