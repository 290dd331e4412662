# ============================================================================
# eco_route_changed.tcl  ECO route of the changed nets only
# ============================================================================

# Sourced by eco.tcl after the incremental global route: the nets that the
# repair changed have lost their wires and have new guides; every other net
# keeps its wires. This route did not converge on runs 039, 042 and 058
# (design review F15); ECO_ROUTE=changed selects it.

# The router routes every net that has guides, and every net of the layout
# has them from the routing stage, so it would route each net again over the
# wires that it keeps: its track assignment took 1,033,699 wires in run 024
# and 50,999 with only the nets without wires guided (run 026).
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "ECO: $guided nets keep their guides"

# The first route is cut short. Most violations that it leaves lie between
# a changed net and a net that keeps its wires without guides, which the
# router does not move (run 039: 1,274 of 1,358 after four iterations, and
# about 1,000 still after eleven). Those neighbours then get the routing
# stage's guides back and are routed again with the changed nets of the
# report, which took the same layout from 1,358 to 146 in four iterations.
proc report_nets {report} {
  set names [dict create]
  set violations 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  return [list $violations $names]
}

proc stage_guides {file names} {
  set guides [dict create]
  set in [open $file]
  set net ""
  while {[gets $in line] >= 0} {
    if {$line eq "("} {
      continue
    } elseif {$line eq ")"} {
      set net ""
    } elseif {$net eq ""} {
      set net [string map {\\ {}} $line]
      set wanted [dict exists $names $net]
    } elseif {$wanted} {
      dict lappend guides $net $line
    }
  }
  close $in
  return $guides
}

proc route_neighbours {report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [report_nets $report] violations names
  if {$violations == 0} {
    return 0
  }

  # The report escapes brackets that the database keeps in some names and
  # not in others
  set plain [dict create]
  dict for {name _} $names {
    dict set plain [string map {\\ {}} $name] $name
  }
  set guides [stage_guides $::env(ECO_GUIDES) $plain]
  set routed [dict create]
  set given 0
  dict for {key name} $plain {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet $key]
    }
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      if {![dict exists $guides $key]} {
        continue
      }
      foreach guide [dict get $guides $key] {
        lassign $guide x1 y1 x2 y2 layer_name
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
      }
      incr given
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set routed [$net getName] 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $routed [$net getName]]} {
      $net clearGuides
    }
  }
  puts "ECO: $violations violations; [dict size $routed] nets of the report routed again, $given of them with the stage's guides"
  return $violations
}

# Saved for trials of the route alone
write_db $::env(ECO_RESULTS)/eco_placed.odb

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
  -droute_end_iter $::env(ECO_FIRST_ROUTE_ITERATION) -verbose 1

# A round that leaves as many violations as it found is not repeated: on run
# 037's routes the first round gave back the same report (run 042).
set last -1
for {set round 1} {$round <= $::env(ECO_NEIGHBOUR_ROUNDS)} {incr round} {
  set violations [lindex [report_nets $::env(ECO_REPORTS)/eco_route_drc.rpt] 0]
  if {$violations == 0 || $violations == $last} {
    break
  }
  set last $violations
  route_neighbours $::env(ECO_REPORTS)/eco_route_drc.rpt
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
}

# A rerouted long net can break an antenna rule again
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
  check_antennas
}
