# ============================================================================
# ties.tcl  Shared tie cells after global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/trees.tcl

# The floorplan gives each tied pin a tie cell of its own: 11,111 of them
# in run 027, 9,157 on the reset pins of registers without a reset. Tied
# pins that lie close together share one cell, up to the kit's fanout of
# eight, and the other cells go.
set ::tie_reach 40.0

proc tie_groups {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= 8 && $width + $height <= $::tie_reach} {
    return [list $pins]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
  set cut [expr {[llength $pins] / 2}]
  return [concat [tie_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
                 [tie_groups [lrange $sorted $cut end]]]
}

# The stage's variables leave out the platform's tie settings, so the
# kit's tie cells are named here.
set block [ord::get_db_block]
foreach {master_name output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm {*}[pin_point $iterm] $inst]
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }

  set kept [dict create]
  foreach group [tie_groups $pins] {
    lassign [centroid $group] x y
    set nearest [lindex [lsort -real -index 0 [lmap pin $group {
      list [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}] [lindex $pin 3]
    }]] 0 1]
    set net [[$nearest findITerm $output] getNet]
    dict set kept [$nearest getName] 1
    foreach pin $group {
      if {[[lindex $pin 0] getNet] ne $net} {
        move_pin [lindex $pin 0] $net
      }
    }
  }

  set removed 0
  foreach inst $ties {
    if {[dict exists $kept [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    [$inst findITerm $output] disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "$master_name: [llength $pins] tied pins on [dict size $kept] cells, $removed cells removed"
}
