# ============================================================================
# checks.mk  The project's own checks of the final layout
# ============================================================================

# Inputs default to the layout that is signed off and can point to any
# results folder. The floorplan and the synthesis come from the base variant.
CHECK_RESULTS     ?= $(FLOW_WORK)/results/ihp-sg13g2/kahayan_sbm/$(SIGNOFF_VARIANT)
CHECK_FINAL_ODB   ?= $(CHECK_RESULTS)/6_final.odb
CHECK_FINAL_V     ?= $(CHECK_RESULTS)/6_final.v
CHECK_FINAL_GDS   ?= $(CHECK_RESULTS)/6_final.gds
CHECK_PARASITICS  ?= $(CHECK_RESULTS)/6_final.spef
CHECK_FLOORPLAN   ?= $(FLOW_RESULTS)/2_floorplan.odb
CHECK_SYNTH_ODB   ?= $(FLOW_RESULTS)/1_synth.odb
CHECK_XCHECK_V    ?= $(CHECK_FINAL_V)
CHECK_JOBS        ?= 1

CHECKS            := build/checks
CHECK_MODELS      := $(CHECKS)/models
CHECK_SLOW_LIB     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_MODELS        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MASTERS      := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_LIBS          = $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_MODELS        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LAYER_MAP          = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KLAYOUT_PYTHON    ?= $(PYTHON_EXE)

CHECK_OPENROAD     = FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
                     openroad -no_init -no_splash -exit -threads 1

VERILATOR_FLAGS   := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                     -Wno-UNDRIVEN -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD

OWN_CHECKS        := scan-shift xcheck clock-tree reset-timing outline top-metal clock-slew

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# Every check runs even when an earlier one fails, and the summary lists all.
# The timing checks already run two sessions at a time, so CHECK_JOBS above 1
# multiplies that.
own-checks:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) --output-sync=target $(OWN_CHECKS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "---- $$check"; \
	  cat $(CHECKS)/$$check.txt 2>/dev/null || echo "FAIL $$check gave no figures"; \
	done > $(CHECKS)/summary.txt; \
	cat $(CHECKS)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS FAILED"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

own-checks-bad:
	$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) --output-sync=target $(addsuffix -bad,$(OWN_CHECKS))

# A bad twin passes only when its check fails for the planted fault. Its
# arguments are the check's log and the failure line it must contain.
define expect_failure
	@if grep -E -q "$(2)" $(1); then \
	  echo "check failed as it must:"; grep -E "$(2)" $(1) | head -3; \
	else \
	  echo "FAIL the check did not report the planted fault ($(2)), see $(1)"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Two-state models from the slow Liberty for Verilator, with the clock gate
# written by hand, and the SRAMs as empty shells because shift never reads
# them
$(CHECK_MODELS)/liberty_cells.v $(CHECK_MODELS)/sram_shells.v &:
	@mkdir -p $(CHECK_MODELS)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_SLOW_LIB); write_verilog -noattr $(CHECK_MODELS)/liberty_cells.v; \
	  design -reset; read_liberty -lib $(SRAM_LIBS); write_verilog -noattr -blackboxes $(CHECK_MODELS)/sram_shells.v"

# The kit's four-state models with 100 ps on every register and latch
# output. With zero delay a register behind a longer clock branch samples
# the new value of a register behind a shorter one.
$(CHECK_MODELS)/sg13g2_stdcell_q_delay.v:
	@mkdir -p $(CHECK_MODELS)
	sed -E 's/^(\s*)(buf|not) \((Q|Q_N),/\1\2 #0.1 (\3,/' $(CELL_MODELS)/sg13g2_stdcell.v > $@
	@grep -q "#0.1 (Q," $@ || { echo "FAIL no register output found in the kit's models"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# $(1) netlist, $(2) result name. Each check is one shell command, so that
# its bad twin can ignore the failure and then judge it.
define scan_shift
	set -o pipefail; \
	mkdir -p $(CHECKS)/$(2); \
	test -r $(1) || { echo "FAIL netlist $(1) is missing" | tee $(CHECKS)/$(2).txt; exit 1; }; \
	python3 scripts/scan_chains.py --netlist $(1) --liberty $(CHECK_SLOW_LIB) \
	  --include $(CHECKS)/$(2)/chains.svh --table $(CHECKS)/$(2)/chains.txt | tee $(CHECKS)/$(2)/trace.log \
	  || { grep FAIL $(CHECKS)/$(2)/trace.log > $(CHECKS)/$(2).txt; exit 1; }; \
	verilator $(VERILATOR_FLAGS) --top-module scan_shift_tb -I$(CHECKS)/$(2) -Mdir $(CHECKS)/$(2)/obj -o scan_shift \
	  $(CHECK_MODELS)/liberty_cells.v $(CHECK_MODELS)/sram_shells.v scripts/sg13g2_slgcp_1.v $(1) scripts/scan_shift_tb.sv \
	  > $(CHECKS)/$(2)/build.log 2>&1 || { echo "FAIL Verilator build, see $(CHECKS)/$(2)/build.log" | tee $(CHECKS)/$(2).txt; exit 1; }; \
	$(CHECKS)/$(2)/obj/scan_shift > $(CHECKS)/$(2)/simulation.log 2>&1; \
	grep -E "^(pass|FAIL) " $(CHECKS)/$(2)/simulation.log > $(CHECKS)/$(2).txt \
	  || echo "FAIL the simulation ended without figures, see $(CHECKS)/$(2)/simulation.log" > $(CHECKS)/$(2).txt; \
	cat $(CHECKS)/$(2).txt; \
	grep -q "SCAN SHIFT PASSED" $(CHECKS)/$(2)/simulation.log
endef

scan-shift: $(CHECK_MODELS)/liberty_cells.v
	@$(call scan_shift,$(CHECK_FINAL_V),scan-shift)

# The core clock mux is held on clk_core, so chains 0 to 3 must fail
scan-shift-bad: $(CHECK_MODELS)/liberty_cells.v
	@mkdir -p $(CHECKS)/scan-shift-bad
	python3 scripts/spoil_netlist.py --netlist $(CHECK_FINAL_V) --output $(CHECKS)/scan-shift-bad/spoiled.v \
	  --instance core_clock_mux.u_mux --pin S --value "1'b0"
	-@$(call scan_shift,$(CHECKS)/scan-shift-bad/spoiled.v,scan-shift-bad)
	$(call expect_failure,$(CHECKS)/scan-shift-bad.txt,^FAIL chain 0 )

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# $(1) netlist, $(2) result name
define xcheck
	mkdir -p $(CHECKS)/$(2); \
	test -r $(1) || { echo "FAIL netlist $(1) is missing" | tee $(CHECKS)/$(2).txt; exit 1; }; \
	iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $(CHECKS)/$(2)/xcheck.vvp \
	  $(CELL_MODELS)/sg13g2_udp.v $(CHECK_MODELS)/sg13g2_stdcell_q_delay.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(1) scripts/xcheck_tb.sv > $(CHECKS)/$(2)/build.log 2>&1 \
	  || { echo "FAIL Icarus build, see $(CHECKS)/$(2)/build.log" | tee $(CHECKS)/$(2).txt; exit 1; }; \
	vvp -n $(CHECKS)/$(2)/xcheck.vvp > $(CHECKS)/$(2)/simulation.log 2>&1; \
	grep -E "^(pass|FAIL) " $(CHECKS)/$(2)/simulation.log > $(CHECKS)/$(2).txt \
	  || echo "FAIL the simulation ended without figures, see $(CHECKS)/$(2)/simulation.log" > $(CHECKS)/$(2).txt; \
	cat $(CHECKS)/$(2).txt; \
	grep -q "XCHECK PASSED" $(CHECKS)/$(2)/simulation.log
endef

xcheck: $(CHECK_MODELS)/sg13g2_stdcell_q_delay.v
	@$(call xcheck,$(CHECK_XCHECK_V),xcheck)

# The register behind sch_free_cells[3] loses its reset
xcheck-bad: $(CHECK_MODELS)/sg13g2_stdcell_q_delay.v
	@mkdir -p $(CHECKS)/xcheck-bad
	python3 scripts/spoil_netlist.py --netlist $(CHECK_XCHECK_V) --output $(CHECKS)/xcheck-bad/spoiled.v \
	  --driver-of "sch_free_cells[3]" --pin RESET_B --value "1'b1"
	-@$(call xcheck,$(CHECKS)/xcheck-bad/spoiled.v,xcheck-bad)
	$(call expect_failure,$(CHECKS)/xcheck-bad.txt,^FAIL sch_free_cells )

# ----------------------------------------------------------------------------
# Timing of the final layout
# ----------------------------------------------------------------------------

# One OpenROAD session for each mode and corner, two at a time.
# $(1) script, $(2) result name, $(3) database, $(4) SDC path without the
# mode, $(5) modes, $(6) corners
define timing_sessions
	mkdir -p $(CHECKS)/$(2); \
	status=0; \
	for mode in $(5); do \
	  pids=""; \
	  for corner in $(6); do \
	    rm -f $(CHECKS)/$(2)/$$mode-$$corner.txt; \
	    CHECK_ODB=$(3) CHECK_SDC=$(4)_$$mode.sdc CHECK_PARASITICS=$(CHECK_PARASITICS) \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS)/$(2)/$$mode-$$corner.txt \
	      $(CHECK_OPENROAD) $(1) > $(CHECKS)/$(2)/$$mode-$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for mode in $(5); do \
	  for corner in $(6); do \
	    cat $(CHECKS)/$(2)/$$mode-$$corner.txt 2>/dev/null \
	      || { grep -h "FAIL" $(CHECKS)/$(2)/$$mode-$$corner.log; \
	           echo "FAIL $$mode $$corner gave no figures, see $(CHECKS)/$(2)/$$mode-$$corner.log"; }; \
	  done; \
	done > $(CHECKS)/$(2).txt; \
	cat $(CHECKS)/$(2).txt; \
	exit $$status
endef

clock-tree:
	@$(call timing_sessions,scripts/clock_tree.tcl,clock-tree,$(CHECK_FINAL_ODB),constraints/kahayan_sbm,func shift,slow fast)

# One core register is clocked from the root of its tree, so it must show as
# the earliest sink of a failing clk_core line
clock-tree-bad:
	@mkdir -p $(CHECKS)/clock-tree-bad
	SPOIL_IN=$(CHECK_FINAL_ODB) SPOIL_OUT=$(CHECKS)/clock-tree-bad/spoiled.odb SPOIL_NOTE=$(CHECKS)/clock-tree-bad/register.txt \
	  $(CHECK_OPENROAD) scripts/spoil_clock_tree.tcl
	-@$(call timing_sessions,scripts/clock_tree.tcl,clock-tree-bad,$(CHECKS)/clock-tree-bad/spoiled.odb,constraints/kahayan_sbm,func,slow)
	@register=$$(cat $(CHECKS)/clock-tree-bad/register.txt); \
	if grep -E "^FAIL func +slow clk_core " $(CHECKS)/clock-tree-bad.txt | grep -F -q "earliest $$register/CLK"; then \
	  echo "check failed as it must:"; grep -E "^FAIL func +slow clk_core " $(CHECKS)/clock-tree-bad.txt; \
	else \
	  echo "FAIL the check did not report $$register as the earliest clk_core sink"; exit 1; \
	fi

reset-timing:
	@$(call timing_sessions,scripts/reset_timing.tcl,reset-timing,$(CHECK_FINAL_ODB),constraints/kahayan_sbm,func shift,slow fast)

# Clock uncertainty that leaves no room for the core reset tree
reset-timing-bad:
	@mkdir -p $(CHECKS)/reset-timing-bad
	cp constraints/kahayan_sbm_func.sdc $(CHECKS)/reset-timing-bad/spoiled_func.sdc
	printf '%s\n' "set_clock_uncertainty -setup 8.0 [get_clocks clk_core]" "set_clock_uncertainty -hold 4.0 [get_clocks clk_core]" \
	  >> $(CHECKS)/reset-timing-bad/spoiled_func.sdc
	-@$(call timing_sessions,scripts/reset_timing.tcl,reset-timing-bad,$(CHECK_FINAL_ODB),$(CHECKS)/reset-timing-bad/spoiled,func,slow fast)
	$(call expect_failure,$(CHECKS)/reset-timing-bad.txt,^FAIL func +(slow recovery|fast removal) +from core_reset_sync)

# Not applicable in a mode whose SDC sets no set_max_transition -clock_path
clock-slew:
	@$(call timing_sessions,scripts/clock_slew.tcl,clock-slew,$(CHECK_FINAL_ODB),constraints/kahayan_sbm,func shift,slow fast)

# A clock-path limit of 50 ps, which no tree meets
clock-slew-bad:
	@mkdir -p $(CHECKS)/clock-slew-bad
	cp constraints/kahayan_sbm_func.sdc $(CHECKS)/clock-slew-bad/spoiled_func.sdc
	printf '%s\n' "set_max_transition 0.05 -clock_path [all_clocks]" >> $(CHECKS)/clock-slew-bad/spoiled_func.sdc
	-@$(call timing_sessions,scripts/clock_slew.tcl,clock-slew-bad,$(CHECK_FINAL_ODB),$(CHECKS)/clock-slew-bad/spoiled,func,slow)
	$(call expect_failure,$(CHECKS)/clock-slew-bad.txt,^FAIL func +slow clk_core .*limit 0.050)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# $(1) floorplan database, $(2) result name
define outline
	set -o pipefail; \
	mkdir -p $(CHECKS)/$(2); \
	rm -f $(CHECKS)/$(2).txt; \
	CHECK_FLOORPLAN_ODB=$(1) CHECK_SYNTH_ODB=$(CHECK_SYNTH_ODB) CHECK_OUT=$(CHECKS)/$(2).txt \
	  $(CHECK_OPENROAD) scripts/outline.tcl 2>&1 | tee $(CHECKS)/$(2)/outline.log; \
	test -s $(CHECKS)/$(2).txt || grep FAIL $(CHECKS)/$(2)/outline.log > $(CHECKS)/$(2).txt; \
	grep -q "OUTLINE CHECK PASSED" $(CHECKS)/$(2)/outline.log
endef

outline:
	@$(call outline,$(CHECK_FLOORPLAN),outline)

# The core loses a fifth of its height
outline-bad:
	@mkdir -p $(CHECKS)/outline-bad
	SPOIL_IN=$(CHECK_FLOORPLAN) SPOIL_OUT=$(CHECKS)/outline-bad/spoiled.odb $(CHECK_OPENROAD) scripts/spoil_outline.tcl
	-@$(call outline,$(CHECKS)/outline-bad/spoiled.odb,outline-bad)
	$(call expect_failure,$(CHECKS)/outline-bad.txt,^FAIL outline core)

# ----------------------------------------------------------------------------
# TopMetal2
# ----------------------------------------------------------------------------

# $(1) GDS, $(2) result name
define top_metal
	mkdir -p $(CHECKS); \
	rm -f $(CHECKS)/$(2).txt; \
	test -r $(1) || { echo "FAIL GDS $(1) is missing" | tee $(CHECKS)/$(2).txt; exit 1; }; \
	$(KLAYOUT_PYTHON) scripts/top_metal.py --gds $(1) --layer-map $(LAYER_MAP) --top $(TOP) --summary $(CHECKS)/$(2).txt \
	  || { test -s $(CHECKS)/$(2).txt || echo "FAIL $(1) was not read" > $(CHECKS)/$(2).txt; exit 1; }
endef

top-metal:
	@$(call top_metal,$(CHECK_FINAL_GDS),top-metal)

# A TopMetal2 strap in the middle of the block
top-metal-bad:
	@mkdir -p $(CHECKS)/top-metal-bad
	$(KLAYOUT_PYTHON) scripts/spoil_gds.py --gds $(CHECK_FINAL_GDS) --output $(CHECKS)/top-metal-bad/spoiled.gds --top $(TOP)
	-@$(call top_metal,$(CHECKS)/top-metal-bad/spoiled.gds,top-metal-bad)
	$(call expect_failure,$(CHECKS)/top-metal-bad.txt,^FAIL $(TOP): [0-9]+ shapes on TopMetal2)
