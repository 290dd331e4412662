# Specification limits of the KAHAYAN-SBM block (flat, one level)

kind = "block"
kit  = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[timing]
max_delay_ns = 8.0                 # Gray pointer and asynchronous bounds: one group clock period

# Clocks ------------------------------------------------------------------
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.695             # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "clk_pga"
modes          = ["func"]
period_ns      = 8.0               # 125 MHz
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "clk_pgb"
modes          = ["func"]
period_ns      = 8.0               # 125 MHz
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz, shift only
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name           = "*"               # any other clock, in any mode
uncertainty_ns = [0.05, 0.26]

# Ports -------------------------------------------------------------------
[[timing.port]]
name      = "pga_*"                # north, MAC row, group A
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "pgb_*"                # north, MAC row, group B
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "sch_*"                # south, egress scheduler
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"                    # every port in scan shift, scan chains included
modes     = ["shift"]
input_ns  = [0.0, 10.0]            # a quarter of the scan period each side
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name    = "*"                      # clocks, resets and test controls in every mode
driver  = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer        = "TopMetal1"     # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# Goals -------------------------------------------------------------------
[[goal]]
figure = "bench_cells_in_per_4_cycles"        # saturation run
min    = 2.0

[[goal]]
figure = "bench_cells_out_per_4_cycles"       # saturation run
min    = 2.0

[[goal]]
figure = "bench_max_express_latency_cycles"   # uncontended cut-through, worst frame
max    = 30

[[goal]]
figure = "die_area_um2"                       # outline at RTL freeze: 4,556.16 x 1,149.12 um, 52% at the start
max    = 5236000
