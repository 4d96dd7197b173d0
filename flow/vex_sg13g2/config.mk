export PLATFORM = ihp-sg13g2
export DESIGN_NAME = trona_vex
export DESIGN_NICKNAME = vex_sg13g2
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# synthesis
export SDC_FILE = $(PROJECT_ROOT)/constraints/vex_sg13g2_flow.sdc
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# timing corners, with the platform's slow and fast Liberty
export CORNERS = slow fast
export TIMING_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/vex_sg13g2/wire_rc.tcl

# The kit's extraction rules are nominal. Sign-off times the slow corner at their capacitance
# times 1.12 and the fast corner at 0.88, and so do the estimates and the post-route repair.
export CORNER_CAPACITANCE_SCALE = slow 1.12 fast 0.88

# floorplan
export DIE_AREA = 0 0 1699.200 756.000
export CORE_AREA = 7.680 7.560 1691.520 748.440
export CORE_MARGIN = 7.56 7.56 7.68 7.68
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/notch.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/vex_sg13g2/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/vex_sg13g2/fastroute.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/keep_spares.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/spares.tcl

# spare groups: a logic group within SPARE_REACH um of every register and each register
# group within SPARE_REGISTER_REACH um of its unit, both as Manhattan wire length
export SPARE_REACH = 120
export SPARE_REGISTER_REACH = 240
export PDN_TCL = $(PROJECT_ROOT)/flow/vex_sg13g2/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/repair.tcl

# clock tree, leaves at the Liberty's fanout limit of 8
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/gates.tcl
# The tree is built from cells of drive 2 to 8. The drive-16 cells that the builder picks for
# the trunk switch at every edge, whether the gates are open or not, and drive-1 cells give
# slow edges on the long leaf nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15 -useful_skew 0.15 -max_slew 0.15 -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/vex_sg13g2/fastroute.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# post-route repair on sign-off's extraction, whose capacitance the router's own reads some
# 8% higher on short nets
export EXTRACTION_EXE = openroad

# post-route repair: port registers more than 90 ps after their mean get a buffer from
# their gate, inside the 100 ps window of the clock plan. At 80 ps eight registers of one
# load entry, 81 ps late, each got a buffer on the single-drive gate's output, which then
# drove nine pins, one over the kit's limit, and came 387 ps late with its whole tree.
export PORT_CLOCK_WINDOW = 0.09
export PORT_CLOCK_BUFFER = sg13g2_buf_4

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scan_enable.tcl
