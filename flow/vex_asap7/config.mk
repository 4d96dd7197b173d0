export PLATFORM = asap7
export DESIGN_NAME = trona_vex
export DESIGN_NICKNAME = vex_asap7
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# synthesis
export SDC_FILE = $(PROJECT_ROOT)/constraints/vex_asap7_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TIMING_SDC = $(SDC_FILE)

# floorplan
export DIE_AREA = 0 0 102.060 102.060
export CORE_AREA = 1.080 1.080 100.980 100.980
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/notch.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/keep_spares.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/spares.tcl

# spare groups: a logic group within SPARE_REACH um of every register and each register
# group within SPARE_REGISTER_REACH um of its unit, both as Manhattan wire length
export SPARE_REACH = 15
export SPARE_REGISTER_REACH = 30
# The platform's tap step puts a tap every 25 um along alternate rows, and spare groups
# keep clear of those columns.
export SPARE_TAP_DISTANCE = 25
export PDN_TCL = $(PROJECT_ROOT)/flow/vex_asap7/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/repair.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/gates.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/vex_asap7/final.tcl
