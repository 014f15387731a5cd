export DESIGN_NAME = mcr
export DESIGN_NICKNAME = mcr
export PLATFORM = asap7

# inputs that the project's make provides
export PLATFORM_DIR = $(MCR_PLATFORM)
export SYNTH_NETLIST_FILES = $(MCR_NETLIST)
export VERILOG_FILES = $(MCR_NETLIST)
export SDC_FILE = $(MCR_ROOT)/constraints/mcr_func.sdc
include $(MCR_OUTLINE)

# libraries at SS, LVT
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(MCR_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MCR_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(MCR_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(MCR_ROOT)/flow/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(MCR_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(MCR_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(MCR_ROOT)/tools/place_repair.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
