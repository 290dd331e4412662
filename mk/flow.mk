# ============================================================================
# flow.mk  Physical design stages of kahayan_sbm on ORFS
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
FLOW_WORK      := $(CURDIR)/build/flow/work
FLOW_VARIANT   ?= base
FLOW_RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/kahayan_sbm/$(FLOW_VARIANT)
FLOW_LOGS      := $(FLOW_WORK)/logs/ihp-sg13g2/kahayan_sbm/$(FLOW_VARIANT)
FLOW_REPORTS   := build/flow/reports/$(FLOW_VARIANT)
NUM_CORES      := 8

ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         PROJECT_ROOT=$(CURDIR) \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(NUM_CORES) \
         $(if $(FLOW_VERILOG),VERILOG_FILES="$(abspath $(FLOW_VERILOG))") \
         $(FLOW_ARGS)

PLACED_ODB     := $(FLOW_RESULTS)/3_place.odb
IMAGE_GDS      ?= $(FLOW_RESULTS)/6_final.gds
FLOORPLAN_ODB  := $(FLOW_RESULTS)/2_floorplan.odb
RCX_RULES      := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
OPENROAD        = PROJECT_ROOT=$(CURDIR) FLOW_SCRIPTS=$(CURDIR)/flow/scripts FLOW_HOME=$(FLOW_HOME) \
                  openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: synth synth-modules floorplan place cts grt route route-resume gds eco eco-twice eco-again eco-pass eco-route-resume eco-finish rename-nets layer-rc flow-clean
.PHONY: check-floorplan check-floorplan-bad check-constraints report-place report-clock layout-image final-image early ci-place

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage saves its database, and ORFS restarts from the first stage whose
# inputs changed.
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

# After a stop in the antenna rounds, the routing stage continues from its
# newest saved round and writes the stage's result, and the flow goes on.
route-resume:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume

gds:
	$(ORFS) finish

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# A routed layout is repaired in place (setup, hold, and slew and load with
# ECO_DESIGN_REPAIR=1), routed again, and finished to GDS as a variant of
# its own.

# Layer and fill settings are read from the flow configuration, so that the
# ECO cannot drift from the routing stage (it kept TopMetal1 for clock nets
# after the flow moved them to Metal4 and Metal5).
config_value    = $(or $(strip $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)),$(error flow/config.mk sets no $(1)))
ECO_LAYERS      = MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
                  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
                  CLOCK_ROUTING_LAYERS=$(call config_value,CLOCK_ROUTING_LAYERS)
ECO_FILL_CELLS  = $(call config_value,FILL_CELLS)

ECO_VARIANT    := eco
ECO_RESULTS    := $(FLOW_WORK)/results/ihp-sg13g2/kahayan_sbm/$(ECO_VARIANT)
ECO_LOGS       := $(FLOW_WORK)/logs/ihp-sg13g2/kahayan_sbm/$(ECO_VARIANT)
ECO_REPORTS    := $(FLOW_WORK)/reports/ihp-sg13g2/kahayan_sbm/$(ECO_VARIANT)

# Setup is repaired by sizing and pin swaps to 0.03 ns past the limit, since
# the routes move when they are laid again. Before it, a logic cell slower
# than ECO_STAGE_SLOWEST on a path within ECO_STAGE_MARGIN of missing gets a
# buffer beside it.
ECO_SETUP_ARGS ?= -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -setup_margin 0.03
ECO_STAGE_MARGIN ?= 0.3
ECO_STAGE_SLOWEST ?= 0.4

# Each detailed route of the ECO gets the routing stage's own bound on
# iterations. In a route of the changed nets alone, the first one is cut to
# four iterations, and the rounds on the neighbours in its violations take
# the rest.
ECO_ROUTE_END_ITERATION ?= 20
ECO_FIRST_ROUTE_ITERATION ?= 3
ECO_NEIGHBOUR_ROUNDS ?= 2

# The ECO routes every net again from its guides (all), or only the nets
# that the repair changed (changed), which did not converge (design review
# F15). The whole route gets the routing stage's antenna rounds.
ECO_ROUTE ?= all
ECO_ANTENNA_ROUNDS ?= 4
ECO_DESIGN_REPAIR ?= 0
ECO_CAP_MARGIN ?= 10

# The ECO's first pass repairs the routing stage's layout; `make eco-again`
# repairs the ECO's own result once more (its 5_route.odb, kept first as
# eco_pass_input.odb with its guides) and finishes it in the same variant.
eco: route
	@$(MAKE) --no-print-directory eco-pass ECO_INPUT=$(FLOW_RESULTS)/5_route.odb

# The layout that sign-off takes: the first pass and one more on its result
eco-twice: eco
	@$(MAKE) --no-print-directory eco-again

eco-again:
	@test -f $(ECO_RESULTS)/5_route.odb || { echo "eco-again: no ECO result to repair; run make eco first"; exit 1; }
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/eco_pass_input.odb
	@$(MAKE) --no-print-directory eco-pass ECO_INPUT=$(ECO_RESULTS)/eco_pass_input.odb

eco-pass:
	@test -n "$(ECO_INPUT)" || { echo "eco-pass: name the routed layout in ECO_INPUT"; exit 1; }
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	set -o pipefail; EXTRACT_ODB=$(ECO_INPUT) EXTRACT_SPEF=$(ECO_RESULTS)/eco_before.spef RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(ECO_LOGS)/5_4_extract.log
	set -o pipefail; ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" ECO_STAGE_MARGIN=$(ECO_STAGE_MARGIN) ECO_STAGE_SLOWEST=$(ECO_STAGE_SLOWEST) \
	  ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_FIRST_ROUTE_ITERATION=$(ECO_FIRST_ROUTE_ITERATION) \
	  ECO_NEIGHBOUR_ROUNDS=$(ECO_NEIGHBOUR_ROUNDS) ECO_ROUTE=$(ECO_ROUTE) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_DESIGN_REPAIR=$(ECO_DESIGN_REPAIR) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_GUIDES=$(FLOW_RESULTS)/route.guide ECO_ODB=$(ECO_INPUT) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  SDC_SOURCE=$(CURDIR)/constraints/kahayan_sbm_func.sdc \
	  $(ECO_LAYERS) FILL_CELLS="$(ECO_FILL_CELLS)" RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco.log
	$(MAKE) --no-print-directory eco-finish FLOW_VARIANT=$(ECO_VARIANT)

# The whole route of the ECO again, from the repaired placement that the
# ECO saved (eco_placed.odb), after a change to the route alone
eco-route-resume:
	set -o pipefail; ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) SDC_SOURCE=$(CURDIR)/constraints/kahayan_sbm_func.sdc \
	  $(ECO_LAYERS) FILL_CELLS="$(ECO_FILL_CELLS)" RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/scripts/eco_route_resume.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco_route_resume.log
	$(MAKE) --no-print-directory eco-finish FLOW_VARIANT=$(ECO_VARIANT)

eco-finish:
	$(ORFS) do-finish do-gds

# Wire values per layer for the flow's estimates (flow/layer_rc.tcl),
# fitted to the OpenRCX extraction of a routed layout. LAYER_RC_SOURCE
# names the layout in the file's header.
LAYER_RC_ODB    ?= $(FLOW_RESULTS)/5_route.odb
LAYER_RC_SOURCE ?=
PYTHON_EXE      ?= python3

layer-rc:
	@test -n "$(LAYER_RC_SOURCE)" || { echo "layer-rc: name the layout in LAYER_RC_SOURCE"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	set -o pipefail; EXTRACT_ODB=$(LAYER_RC_ODB) EXTRACT_SPEF=$(FLOW_REPORTS)/layer_rc.spef RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(FLOW_REPORTS)/layer_rc_extract.log
	LAYER_RC_ODB=$(LAYER_RC_ODB) LAYER_RC_LENGTHS=$(FLOW_REPORTS)/layer_rc_lengths.txt \
	  openroad -python -no_splash -exit flow/scripts/layer_rc_lengths.py
	$(PYTHON_EXE) flow/scripts/fit_layer_rc.py $(FLOW_REPORTS)/layer_rc_lengths.txt \
	  $(FLOW_REPORTS)/layer_rc.spef flow/layer_rc.tcl "$(LAYER_RC_SOURCE)"

# The base layout with nets that share a cell's name renamed, as the
# variant named. Only layouts up to run 020 need it.
RENAME_VARIANT := named
RENAME_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kahayan_sbm/$(RENAME_VARIANT)

rename-nets:
	@mkdir -p $(RENAME_RESULTS)
	RENAME_IN=$(FLOW_RESULTS) RENAME_OUT=$(RENAME_RESULTS) RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/scripts/rename_nets.tcl
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.sdc $(RENAME_RESULTS)/

# Per-module cell counts from a synthesis that keeps every module
synth-modules:
	$(MAKE) --no-print-directory synth FLOW_VARIANT=modules FLOW_ARGS="SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0"

flow-clean:
	rm -rf $(FLOW_WORK)/*/ihp-sg13g2/kahayan_sbm/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Checks of the placed database
# ----------------------------------------------------------------------------

check-floorplan:
	CHECK_ODB=$(PLACED_ODB) CHECK_START_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy of the placed database with bank 0 mirrored and a
# group A pin moved east. It must fail.
check-floorplan-bad:
	@mkdir -p $(FLOW_REPORTS)
	SPOIL_IN=$(PLACED_ODB) SPOIL_OUT=$(FLOW_REPORTS)/spoiled.odb $(OPENROAD) scripts/spoil_floorplan.tcl
	! CHECK_ODB=$(FLOW_REPORTS)/spoiled.odb $(OPENROAD) scripts/check_floorplan.tcl

check-constraints:
	@mkdir -p $(FLOW_REPORTS)
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD) flow/scripts/check_constraints.tcl 2>&1 \
	  | tee $(FLOW_REPORTS)/check_constraints.log
	! grep -E "not found|no valid objects|UNCONSTRAINED|Error" $(FLOW_REPORTS)/check_constraints.log

report-place:
	@mkdir -p $(FLOW_REPORTS)
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD) flow/scripts/report_place.tcl 2>&1 | tee $(FLOW_REPORTS)/place_timing.txt

# Clock latency per corner, slack per clock and reset slack per domain of
# the tree stage
report-clock:
	@mkdir -p $(FLOW_REPORTS)
	CHECK_ODB=$(FLOW_RESULTS)/4_cts.odb $(OPENROAD) flow/scripts/report_clock.tcl 2>&1 \
	  | tee $(FLOW_REPORTS)/clock.txt

layout-image:
	@mkdir -p build/flow/images
	IMAGE_ODB=$(PLACED_ODB) IMAGE_PNG=$(CURDIR)/build/flow/images/$(FLOW_VARIANT)_placed.png \
	  $(OPENROAD) flow/scripts/density_image.tcl

# Metal layers of the final GDS, the picture in the README
final-image:
	@mkdir -p build/flow/images
	klayout -zz -rd gds=$(IMAGE_GDS) -rd png=$(CURDIR)/build/flow/images/$(FLOW_VARIANT)_final.png -r scripts/layout_image.py

early:
	signoff run signoff/kahayan_sbm.toml --early $(PLACED_ODB) --out build/flow/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The checks only read the placed database, so they run side by side
ci-place: place
	$(MAKE) --no-print-directory -j3 check-floorplan check-constraints early
