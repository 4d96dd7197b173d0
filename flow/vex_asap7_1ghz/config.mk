# The 1 GHz grade of the ASAP7 level. It takes every setting of the 900 MHz level, so that
# its outline, rows, notch, pins, power grid and hooks are the same, and changes only what
# follows the period.
include $(dir $(lastword $(MAKEFILE_LIST)))/../vex_asap7/config.mk

export DESIGN_NICKNAME = vex_asap7_1ghz
export SDC_FILE = $(PROJECT_ROOT)/constraints/vex_asap7_1ghz_flow.sdc
export TIMING_SDC = $(SDC_FILE)
