# ============================================================================
# kahayan_sbm_shift.sdc  Scan shift constraints of kahayan_sbm
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 1.0  [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# Shift mode: every clock mux passes clk_scan, the reset synchronisers are
# bypassed and every register takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester drives and samples every port a quarter period from the edge
set inputs  {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk_scan"} {
    lappend inputs $port
  }
}
set outside [at_mean_arrival clk_scan]

set_input_delay  {*}$outside -max 10.0 $inputs
set_input_delay  {*}$outside -min 0.0  $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
