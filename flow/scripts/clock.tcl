# ============================================================================
# clock.tcl  Tree balance, constraints and repair after CTS
# ============================================================================

source $::env(FLOW_SCRIPTS)/trees.tcl

# ----------------------------------------------------------------------------
# Clock nets over the fanout limit
# ----------------------------------------------------------------------------

# The tree builder leaves the root net of a small tap tree with 16 or 32
# cluster buffers. A level of buffers restores the kit's limit of eight.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_point $iterm]]
    }
  }
  if {[llength $loads] > 8} {
    set ::fanout_buffers {}
    set levels [fanout_tree "[$net getName]_fanout" $net $loads sg13g2_buf_16 sg13g2_buf_16]
    foreach inst $::fanout_buffers {
      [output_net_of $inst] setSigType CLOCK
    }
    puts "clock net [$net getName]: [llength $loads] loads, $levels levels added"
  }
}

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

# The balance works on the placement estimate, with clock wires valued as
# the layers that their routes are held to. Balanced on the parasitics of
# one global route, the tree came out worse under the next route than
# balanced on the estimate, since two global routes put the long clock
# wires on different layers. The tree builder has marked every clock
# propagated, so the constraints of the placement serve.
set_clock_wire_rc
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built and balanced. The SDC is read once, over the
# constraints of the placement: OpenSTA cannot replace a budget that was
# set against a reference pin, and after sta::clear_sta repair_design
# stopped with ORD-2018.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_scaled_layer_rc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The gate copies load the enables and the scan enable tree. The scan
# controls are released for this step only, since repair_design leaves a
# constant net alone.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# A short first pass can cap the repair with CTS_REPAIR_ARGS (for example
# -max_passes), so that a run with far missed timing still reaches routing.
set repair_args {}
if { [info exists ::env(CTS_REPAIR_ARGS)] } {
  set repair_args $::env(CTS_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement

# ----------------------------------------------------------------------------
# Hold repair in scan shift
# ----------------------------------------------------------------------------

# Shift hold is repaired in child sessions with the shift constraints, one
# corner each, and their changes are made here, where the functional
# constraints stay in force for the check that follows.
proc functional_figures {label} {
  puts [format "%-26s %-6s %9s %9s %8s %9s %8s" $label corner setup_ns tns_ns failing hold_ns failing]
  foreach corner {slow fast} {
    lassign [slack_summary [endpoint_slacks -path_delay max -corner $corner]] setup tns setup_failing
    lassign [slack_summary [endpoint_slacks -path_delay min -corner $corner]] hold - hold_failing
    puts [format "%-26s %-6s %9.3f %9.3f %8d %9.3f %8d" $label $corner $setup $tns $setup_failing $hold $hold_failing]
  }
}

# Only the new cells are legalised. Legalising every cell moved neighbours
# on functional paths, and the total setup slack of the release placement
# of commit 9bb9471 went from -19.8 to -26.0 ns.
estimate_parasitics -placement
functional_figures "functional, before"
set cells_before [cell_masters]
repair_shift_hold $::env(RESULTS_DIR) placement $::env(HOLD_SLACK_MARGIN)
place_changed_cells $cells_before
estimate_parasitics -placement
functional_figures "functional, after"

check_placement -verbose
global_connect
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/report_clock.tcl
