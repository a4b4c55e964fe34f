# DESIGN
export DESIGN_NAME = gienah_fpr
export DESIGN_NICKNAME = gienah_fpr
export PLATFORM = ihp-sg13g2
export PLATFORM_HOME = $(FPR_ROOT)/build/kit
export VERILOG_FILES = $(FPR_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(FPR_ROOT)/flow/sdc/flow.sdc
export FPR_SDC_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
FPR_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FPR_SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(FPR_SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(FPR_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(FPR_SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FPR_ROOT)/flow/synth_names.tcl

# FLOORPLAN
export FPR_CORE_WIDTH ?= 2700
export FPR_CORE_HEIGHT ?= 1350
export FPR_SPINE_WIDTH ?= 600
# Channel A is faced by four macros at six lanes and channel B by two, with the empty top macro row above it
# for logic, so channel A is the taller one.
export FPR_CHANNEL_A_HEIGHT ?= 560
export FPR_CHANNEL_B_HEIGHT ?= 300
export FPR_MACRO_HALO ?= 20
export FPR_PIN_HALO ?= 6
FPR_MARGIN_X = 10.08
FPR_MARGIN_Y = 11.34
FPR_DIE = $(shell $(FPR_PYTHON) -c "print(round($(FPR_CORE_WIDTH) + 2 * $(FPR_MARGIN_X), 2), round($(FPR_CORE_HEIGHT) + 2 * $(FPR_MARGIN_Y), 2))")
export DIE_AREA = 0 0 $(FPR_DIE)
export CORE_AREA = $(FPR_MARGIN_X) $(FPR_MARGIN_Y) $(shell $(FPR_PYTHON) -c "print(round($(FPR_CORE_WIDTH) + $(FPR_MARGIN_X), 2), round($(FPR_CORE_HEIGHT) + $(FPR_MARGIN_Y), 2))")
export MAKE_TRACKS = $(FPR_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(FPR_ROOT)/flow/layers.tcl
export FOOTPRINT_TCL = $(FPR_ROOT)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FPR_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FPR_ROOT)/flow/macros_fixed.tcl
export MACRO_PLACE_HALO = $(FPR_MACRO_HALO) $(FPR_MACRO_HALO)
export PDN_TCL = $(FPR_ROOT)/flow/pdn.tcl
export POST_MACRO_PLACE_TCL = $(FPR_ROOT)/flow/port_flops.tcl
export POST_TAPCELL_TCL = $(FPR_ROOT)/flow/rows.tcl
export POST_PDN_TCL = $(FPR_ROOT)/flow/pdn_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# The scan chains are stitched after global placement, so its timing-driven mode would act on a netlist that
# is about to change. The resizer repairs timing after stitching.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FPR_ROOT)/flow/place.tcl
export FPR_SCAN_CHAINS = 8
export POST_DETAIL_PLACE_TCL = $(FPR_ROOT)/flow/place_repair.tcl
# Each setup repair stops after this many iterations, so that a design far from closure finishes the stage.
export FPR_REPAIR_ITERATIONS ?= 1000

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
# Repeaters every 400 um rather than 100 um take about 0.4 ns out of the deepest lane tree.
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 400
export PRE_CTS_TCL = $(FPR_ROOT)/flow/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FPR_ROOT)/flow/clock_repair.tcl
export FPR_MACRO_TAP_BUFFERS = 6
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FPR_ROOT)/flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FPR_ROOT)/flow/route_repair.tcl
# The detailed router's settings live in flow/detail_route.tcl, which the ECO sources too.
export PRE_DETAIL_ROUTE_TCL = $(FPR_ROOT)/flow/route_trunk.tcl
export POST_DETAIL_ROUTE_TCL = $(FPR_ROOT)/flow/route_trunk_release.tcl
# The hook after global routing repairs timing and then antennas, in place of the stock steps.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
# The route stage repairs no antennas after detailed routing. Its router runs on the access points stored in the
# database (flow/route_trunk.tcl), and the stock loop's second route stopped on the new diodes, which have none
# (trial T12: 42 diodes for 32 violations, then a crash in the router's guide processing). The ECO's first
# round checks every net after its route and repairs what is left, with pin access computed in its session.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO
# The ECO repairs to a small margin, since its parasitics are extracted ones. Its setup repair takes every
# violating endpoint (the routed base of run closure_a missed setup at 99 endpoints).
# The setup margin is 0.05 ns: in trial T10 an endpoint that the first round left at +0.024 ns at sign-off,
# above a margin of 0.02 and so untouched by the second round, read -0.0009 ns after the second round's edits
# and routes (g_lane[0] upd_pa_carry_q[11] to u_ram din_q[54], func, slow corner, aged).
export FPR_ECO_SETUP_MARGIN = 0.05
export FPR_ECO_HOLD_MARGIN = 0.02
export FPR_ECO_TNS_PERCENT = 100

# FINISH
# Plain fill only. The kit's decap cells break the Metal1 spacing rule next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
