# ============================================================================
# global_route.tcl  SRAM antenna diodes, routing layers and capacity
# ============================================================================

source $::env(FLOW_SCRIPTS)/trees.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Remaining overflow
# ----------------------------------------------------------------------------

# The stage routes the nets that its later steps change with
# global_route -end_incremental, which stops on any overflow left
# (GRT-0116), since only the stage's first call carries -allow_congestion.
# Detailed routing takes the few hundred overflows that global routing
# leaves at the edge of SRAM row N (run 015), so every call allows them.
#
# Each call also sets the router's congestion iterations, to 50 when it
# names none, and an incremental route meets the overflow that the first
# route left. Incremental routes get INCREMENTAL_CONGESTION_ITERATIONS.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
      lappend args -congestion_iterations $::env(INCREMENTAL_CONGESTION_ITERATIONS)
    }
    ::global_route_stock {*}$args
  }
}

# ----------------------------------------------------------------------------
# SRAM antenna diodes
# ----------------------------------------------------------------------------

# The flow's antenna check sees an SRAM only through its abstract, and the
# kit's deck takes a driver that only a higher metal joins as protection.
# A diode beside every SRAM input and beside every gate that an SRAM output
# drives protects those gates whatever the router does. Pins held by a tie
# cell have no long wire and get none.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0

proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master "sram_antenna_[incr ::diodes]"]
  place_at $inst $x $y
  [$inst findITerm A] connect $net
}

foreach sram [concat [macros_of $::bank_master] [macros_of $::link_master]] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [output_iterm $net]
      if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      add_diode $net {*}[pin_point $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[pin_point $load]
        }
      }
    }
  }
}
puts "SRAM antenna diodes: $::diodes"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Routing layers and capacity
# ----------------------------------------------------------------------------

# The layer ranges are set again here, since a placement made before the
# clock range was added holds only the signal range.
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/route_capacity.tcl

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

# The repair after global routing reads the routes with the fitted layer
# values and sign-off's scale of capacitance per corner. With the kit's
# values, the stage report of run 027 read -2.164 ns at the slow corner and
# sign-off -3.546 ns, and on run 036's global routes the estimate read
# -1.045 ns where the routed layout extracted at -2.112 ns; with the fitted
# values the same global routes read -2.498 ns.
set_scaled_layer_rc

# Setup repair here keeps a margin for the detailed route's detours
# (routed over guide length: median 1.014, 90th percentile 1.055 on run
# 036). The fitted values read worse than the extraction on the same routes
# (-2.498 against -2.112 ns), so the margin is smaller than the 0.3 ns that
# the kit's values needed.
set ::env(SETUP_SLACK_MARGIN) 0.1

# Design repair here keeps 20% under the slew and load limits, for the
# detailed route's detours and the antenna diodes that come after it. With
# the margin the stock repair added 457 buffers where it had added 151, and
# the stage's setup after the stock repair went from -1.164 ns to -0.577 ns
# on the same tree (runs 044 and 046). Slew keeps 40%, which also shortens
# the wire that repair_design leaves without a repeater. At 20% the stage of
# run 053 still held 281 pins above 1.75 ns, among them an nand4_1, which
# has no larger size, taking 1.64 ns on a 110 fF wire.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 20
