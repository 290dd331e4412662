# ============================================================================
# kahayan_sbm.toml  Sign-off configuration of the flat block
# ============================================================================
include = "signoff/kahayan_sbm.limits.toml"
design  = "design.json"

# A flat block of about 100,000 cells and ten SRAMs on 5 mm2
patience = 3

# ----------------------------------------------------------------------------
# Files from the flow
# ----------------------------------------------------------------------------

# The layout is the ECO's unless the run names another variant
# (signoff run ... -D variant=base).
[vars]
variant = "eco"

[files]
synth = "build/flow/work/results/ihp-sg13g2/kahayan_sbm/base/1_2_yosys.v"
odb   = "build/flow/work/results/ihp-sg13g2/kahayan_sbm/$variant/6_final.odb"
gds   = "build/flow/work/results/ihp-sg13g2/kahayan_sbm/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kahayan_sbm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kahayan_sbm_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "registers are swapped for scan registers at the floorplan and stitched into chains after global placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules, which a release run of a block this size leaves out
# too, had not ended after 72 minutes in run 020, so only the main rules run.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["pga_in_tkeep[0]", "pgb_in_tkeep[0]"]
reason = "a tlast beat carries at least its first byte, so tkeep is 0001, 0011, 0111 or 1111 and bit 0 is never read (KAHAYAN-SBM Interface, section 3.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode comes first: shift bypasses every reset synchroniser and clocks
# all three domains from clk_scan.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_pga_n", "rst_pgb_n"]
reason = "in scan shift the reset pins reach the registers directly through the synchroniser bypass, driven by the tester"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_pga_n", "rst_pgb_n"]
reason = "reset pins from the chip reset controller, asserted asynchronously and released through each domain's own sbm_reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["g_group*.group_ctrl.group_allow"]
reason = "a disable or a stopped group clock asserts the group reset from the core; the group's u_group_rst synchroniser releases it"

[[crossing]]
scheme = "synchroniser"
from   = ["g_group*.ingress_fifo.wr_gray", "g_group*.ingress_fifo.rd_gray",
          "g_group*.egress_fifo.wr_gray", "g_group*.egress_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["g_group*.group_ctrl.clock_gray"]
reason = "3-bit Gray counter of the group clock, sampled by the core's clock-stop detector"

[[crossing]]
scheme = "synchroniser"
from   = ["g_group*.ingress_fifo.wr_count", "g_group*.ingress_fifo.rd_binary",
          "g_group*.egress_fifo.wr_count", "g_group*.egress_fifo.rd_binary",
          "g_group*.group_ctrl.clock_count"]
reason = "the top bit of a Gray count equals the top bit of its binary count, and synthesis keeps one register for both, so that bit of each Gray pointer and of the clock Gray counter leaves from the binary register; the write side's binary register carries the name of the FIFO's wr_count output, which is assigned from it"

[[crossing]]
scheme = "synchroniser"
from   = ["g_group*.group_ctrl.drain_request", "g_group*.group_ctrl.drain_done"]
reason = "level handshake of a group disable, each level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["pga_out_room", "pgb_out_room"]
reason = "room bits of the MAC row, levels in the group clock's domain that the readers sample through g_reader*.room_sync; a change only allows or holds the start of the next cell"

[[crossing]]
scheme = "qualified"
from   = ["g_group*.ingress_fifo.gen_entry*.entry_data", "g_group*.egress_fifo.gen_entry*.entry_data"]
reason = "FIFO words, read only after the Gray write pointer that covers them has passed its synchroniser"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Full-cell rate of the saturate_cells test over its window of 8,000 core
# cycles. The block must move 2 cells each way every 4 core cycles
# (KAHAYAN-SBM Interface, section 4.5). The cells are counted at the ports,
# where the two ingress FIFOs can hold 16 cells and the two egress FIFOs 8 at
# either edge of the window, so each floor is 2 less 4 x 16 / 8,000 or
# 4 x 8 / 8,000. Bank conflicts hold the design to 1.992 in and 1.961 out
# (KAHAYAN-SBM Specification, section 5.2), so the goal on cells out is
# unmet.
[[goal]]
figure = "bench_full_cell_cells_in_per_4_cycles"    # 2 less the 16 cells of the ingress FIFOs
min    = 1.992

[[goal]]
figure = "bench_full_cell_cells_out_per_4_cycles"   # 2 less the 8 cells of the egress FIFOs
min    = 1.996
