# ============================================================================
# eco_route_all.tcl  ECO route of every net from its guides
# ============================================================================

# Sourced by eco.tcl after the incremental global route. Every signal and
# clock net loses its wires and keeps its guides: those of the routing stage,
# or the new ones of a net that the repair changed. The detailed router then
# routes the whole block as the routing stage does, with the stage's bound on
# iterations and its antenna rounds. A route of the changed nets alone did
# not converge (design review F15: it stayed at 495 violations on run 056's
# routes, most of them Metal2 shorts against nets that keep their wires),
# and wires with extended points need routing again anyway, since the router
# misreads them.

set unguided 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "ECO: $unrouted nets lose their wires; $unguided nets of two or more pins have no guides"
if {$unguided > 0} {
  error "ECO: every net to be routed needs guides"
}

proc save_eco_round {round} {
  set file $::env(ECO_RESULTS)/eco_route_round$round.odb
  write_db $file.tmp
  file rename -force $file.tmp $file
}

# Saved for trials of the route alone
write_db $::env(ECO_RESULTS)/eco_placed.odb

set route_args [list -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
save_eco_round 0

# The routing stage's antenna rounds (antenna_rounds.tcl). The diodes of the
# routing stage stay, so few nets are expected over the ratio.
set round 0
while {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
  save_eco_round $round
}
puts "ECO: antenna rounds: $round, nets over the ratio after them: [check_antennas]"
