include $(MCR_ROOT)/flow/config.mk

# both corners from the clock tree on, the SRAM's typical view in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# hold to 0 here, because the SDC's 8 ps uncertainty is all the margin that sign-off asks
export HOLD_SLACK_MARGIN = 0

# clock tree
export PRE_CTS_TCL = $(MCR_ROOT)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# global and detailed routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(MCR_ROOT)/flow/fastroute.tcl
