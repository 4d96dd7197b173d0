# The 1 GHz grade of the ASAP7 level. It takes every setting of the 900 MHz level, so that
# its outline, rows, notch, pins, power grid and hooks are the same, and changes only what
# follows the period.
include $(dir $(lastword $(MAKEFILE_LIST)))/../vex_asap7/config.mk

export DESIGN_NICKNAME = vex_asap7_1ghz
export SDC_FILE = $(PROJECT_ROOT)/constraints/vex_asap7_1ghz_flow.sdc
export TIMING_SDC = $(SDC_FILE)

# Leaves aim at 70 ps at the slow corner, which keeps the typical corner some 10 ps inside the
# clock slew limit of 60 ps, and a cluster takes up to 40 sinks over 80 um, so fewer and
# smaller buffers drive the leaves and the trunk. The 900 MHz level keeps its 50 ps leaves,
# where the same tree drew more after the clock tree's repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 70 -sink_clustering_size 40 -sink_clustering_max_diameter 80
