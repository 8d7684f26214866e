# The 1.0 GHz grade (sign-off level spmm_1ghz): the 850 MHz grade's settings,
# with its own synthesis clock, SDC and clock tree settings. The Makefile
# gives FMA_DEPTH=6 and FLOW_VARIANT=1ghz for LEVEL=spmm_1ghz.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(SPMM_ROOT)/flow/flow_1ghz.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# placement
# The grade's spare plan adds a row of islands across the middle of its
# taller FMA band (grade/spare_plan.py).
export POST_GLOBAL_PLACE_TCL = $(SPMM_ROOT)/grade/post_global_place.tcl

# Timing-driven placement only weights nets here and keeps none of its
# buffers. Its buffers join no lane column, so the columns' exclusive regions
# pushed 2,701 of them, on lane nets, into the x row and the north band, and
# the lanes' worst paths ran there and back (-1,301 ps placed). Repair buffers
# the nets after the columns are released.
export GPL_KEEP_OVERFLOW = 0
