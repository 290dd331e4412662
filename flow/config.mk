# ============================================================================
# config.mk  ORFS configuration of the flat kahayan_sbm block
# ============================================================================

export DESIGN_NAME                    =  kahayan_sbm
export DESIGN_NICKNAME                =  kahayan_sbm
export PLATFORM                       =  ihp-sg13g2

export PROJECT_ROOT                   ?= $(realpath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS                   =  $(PROJECT_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

SRAM_DIR                              =  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS                          =  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

export ADDITIONAL_LEFS                =  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS                 =  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS           =  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS           =  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS            =  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export CORNERS                        =  slow fast

# Synthesis maps against the slow corner, which is the one that binds setup.
export LIB_FILES                      =  $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES                  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND             =  slang
export SDC_FILE                       =  $(PROJECT_ROOT)/constraints/kahayan_sbm_func.sdc

# ORFS drops SDC_FILE after synthesis, and the scan and clock scripts read
# the constraints again, so they get the path under a name of their own.
export SDC_SOURCE                     =  $(SDC_FILE)

export ABC_CLOCK_PERIOD_IN_PS         =  8695
export ABC_AREA                       =  1
export REMOVE_ABC_BUFFERS             =  1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL (die 4,556.16 x 1,149.12 um, core
# 4,536.00 x 1,134.00 um of 300 rows and 9,450 sites). The north band takes
# NORTH_BAND_SHARE of the height between the south band and the two SRAM rows.
export DIE_AREA                       =  0 0 4556.16 1149.12
export CORE_AREA                      =  10.08 7.56 4546.08 1141.56
export NORTH_BAND_SHARE               =  0.60
export SOUTH_BAND_HEIGHT              =  30

export ROW_N_EAST_OPENING             =  500
export BANK_HALO_PINS                 =  40
export BANK_HALO_SIDES                =  20
export CHANNEL_MOUTH_DEPTH            =  40

export MAKE_TRACKS                    =  $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL                  =  $(FLOW_SCRIPTS)/route_layers.tcl
export MIN_ROUTING_LAYER              =  Metal2
export MAX_ROUTING_LAYER              =  TopMetal1
# Clock nets above the leaves stay on Metal4 and Metal5, whose resistance
# differs by 8%, so that the tree's estimate holds whichever of the two a
# route takes. TopMetal1 has about a fiftieth of their resistance.
export CLOCK_ROUTING_LAYERS           =  Metal4-Metal5

export POST_FLOORPLAN_TCL             =  $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS                 =  $(FLOW_SCRIPTS)/pins.tcl

# The scheduler's 128 gate inputs share the 126 um between banks 6 and 7,
# so pins may stand on neighbouring Metal2 tracks.
export PLACE_PINS_ARGS                =  -min_distance 1 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL            =  $(FLOW_SCRIPTS)/floorplan.tcl
export PDN_TCL                        =  $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                  =  0.60

# The routability loop of the placer took 13 of the 24 minutes to placement
# and did not converge. Congestion is judged by a global route instead.
export GPL_ROUTABILITY_DRIVEN         =  0

# Setup repair at placement, after the tree and after global routing works
# on the worst tenth of the failing endpoints. A full repair of the old RTL
# (5,000 failing endpoints) did not end within the tree stage.
export TNS_END_PERCENT                ?= 10

export POST_GLOBAL_PLACE_TCL          =  $(FLOW_SCRIPTS)/global_place.tcl
export PRE_RESIZE_TCL                 =  $(FLOW_SCRIPTS)/test_nets.tcl

# Most of the setup miss after global placement is small drivers on long
# wires, so setup is repaired at this stage already (placement of run 012:
# -1.12 ns before, -0.02 ns after).
export POST_RESIZE_TCL                =  $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL          =  $(FLOW_SCRIPTS)/connect_supplies.tcl
export SKIP_REPORT_METRICS            ?= 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunks, the gate copies and the reset trees are placed by script
# before the tree builder runs, and the script passes these values on.
# The kit's Liberty limits every net to a fanout of 8, clock nets included.
export PRE_CTS_TCL                    =  $(FLOW_SCRIPTS)/clock_tree.tcl
export CTS_CLUSTER_SIZE               =  8
export CTS_CLUSTER_DIAMETER           =  60
export CTS_BUF_DISTANCE               =  200

# Port budgets follow the built tree, so timing is repaired after the SDC
# is read again in the clock script.
export SKIP_CTS_REPAIR_TIMING         =  1
export POST_CTS_TCL                   =  $(FLOW_SCRIPTS)/clock.tcl
export HOLD_SLACK_MARGIN              =  0.05
export SETUP_SLACK_MARGIN             =  0.0


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL           =  $(FLOW_SCRIPTS)/global_route.tcl

# Design, setup and hold repair after global routing, on the routes'
# parasitics scaled as sign-off scales its SPEF. Without it, the stage
# report of run 027 read -2.164 ns at the slow corner and sign-off -3.546
# ns, with 257 slew and 79 load misses.
export SKIP_INCREMENTAL_REPAIR        =  0

# Global routing of the block leaves about 350 overflows along the pin edge
# of SRAM row N (runs 013 and 015). Detailed routing takes such a remainder,
# so the stage writes its result rather than stopping, and the routing hook
# lets the stage's later incremental routes allow it too.
export GLOBAL_ROUTE_ARGS              =  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL          =  $(FLOW_SCRIPTS)/route_sizing.tcl

# Routes of the changed nets after the first route stop after a few extra
# iterations over the remaining overflow.
export INCREMENTAL_CONGESTION_ITERATIONS = 5

# Antenna repair is left to the routing stage. After global routing, its
# 1,237 diodes moved cells in legalisation, and the route of the nets they
# touched had not ended after 57 minutes in run 015 and 67 in run 017.
# Without any repair, run 027 ended with 425 nets over the ratio. Each round
# after detailed routing runs the router again in the same session. The
# rounds run in the hook in place of the stock loop, so that each routed
# round is saved (make route-resume continues from the newest). Three
# rounds left 2 nets over the ratio in run 055 (453, 49 and 7 repaired), so
# a fourth follows; a round that finds none ends the loop.
export SKIP_ANTENNA_REPAIR            =  1
export SKIP_ANTENNA_REPAIR_POST_DRT   =  1
export MAX_REPAIR_ANTENNAS_ITER_DRT   =  4
export POST_DETAIL_ROUTE_TCL          =  $(FLOW_SCRIPTS)/antenna_rounds.tcl

# TopMetal1 tracks at the wire pitch for the detailed router (the script
# gives the cause).
export PRE_DETAIL_ROUTE_TCL           =  $(FLOW_SCRIPTS)/topmetal_tracks.tcl

# Detailed routing stops after twenty iterations, so that a run that does
# not converge still reaches GDS. Run 018, on the floorplan without the
# opening in row N, still had 1,134 violations after ten iterations, and
# each later one took 5 to 29 minutes.
export DETAILED_ROUTE_END_ITERATION   =  20

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Decap cells placed as fill after routing can break spacing to the wires,
# so the fill is the plain filler cells only.
export FILL_CELLS                     =  sg13g2_fill_1 sg13g2_fill_2

