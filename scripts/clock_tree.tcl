# ============================================================================
# clock_tree.tcl  Insertion delay and skew of each clock tree
# ============================================================================

source [file dirname [info script]]/checks_setup.tcl

set mode   [require_value CHECK_MODE {func shift}]
set corner [require_value CHECK_CORNER {slow fast}]
open_timing $corner

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set limits {
  clk_core  {3.0 0.6}
  clk_pga   {2.7 0.5}
  clk_pgb   {2.7 0.5}
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# In shift mode clk_scan drives every tree through its clock mux, so the
# sinks are sorted by the functional clock behind the same mux.
foreach domain [dict keys $limits] {
  set sinks($domain) {}
}
set stray 0
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set domain [expr {$mode eq "func" ? [get_name $clock] : [pin_domain $pin]}]
    if {![info exists sinks($domain)]} {
      incr stray
      continue
    }
    lappend sinks($domain) $pin
  }
}
if {$stray} {
  fail "$mode $corner: $stray register clock pins belong to no tree"
}

# ----------------------------------------------------------------------------
# Latency and skew
# ----------------------------------------------------------------------------

# The latest and earliest late rise arrival over a list of sinks, so that the
# derates do not count as skew. Returns nothing if a sink has no arrival.
proc arrival_range {pins} {
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      return {}
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  return [list $earliest $latest $earliest_pin $latest_pin]
}

# The SRAM clock pins are clocked early on purpose, because clock to DOUT
# takes most of the core period, so they are reported apart and left out of
# the skew. The insertion limit holds for them too.
foreach domain [dict keys $limits] {
  lassign [dict get $limits $domain] latency_limit skew_limit
  set registers {}
  set macros {}
  foreach pin $sinks($domain) {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    fail [format "%-5s %-4s %-8s no register is clocked" $mode $corner $domain]
    continue
  }
  set range [arrival_range $registers]
  if {$range eq ""} {
    fail [format "%-5s %-4s %-8s a register clock pin has no clock arrival" $mode $corner $domain]
    continue
  }
  lassign $range earliest latest earliest_pin latest_pin
  set skew [expr {$latest - $earliest}]
  item [expr {$latest <= $latency_limit && $skew <= $skew_limit}] \
    [format "%-5s %-4s %-8s registers %5d  latency %.3f to %.3f ns (limit %.1f)  skew %.3f ns (limit %.1f)  latest %s  earliest %s" \
       $mode $corner $domain [llength $registers] $earliest $latest $latency_limit $skew $skew_limit $latest_pin $earliest_pin]

  if {[llength $macros]} {
    set range [arrival_range $macros]
    if {$range eq ""} {
      fail [format "%-5s %-4s %-8s a macro clock pin has no clock arrival" $mode $corner $domain]
      continue
    }
    lassign $range earliest latest earliest_pin latest_pin
    item [expr {$latest <= $latency_limit}] \
      [format "%-5s %-4s %-8s macro pins %4d  latency %.3f to %.3f ns (limit %.1f), not in the skew" \
         $mode $corner $domain [llength $macros] $earliest $latest $latency_limit]
  }
}

puts "parasitics: $::parasitics"
finish "CLOCK TREE CHECK"
