# synthesis by gatesyn, floorplan and placement by laypnr under OpenROAD-flow-scripts
GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)

ABS_BUILD := $(abspath $(BUILD))
RESULTS := $(ABS_BUILD)/orfs/results/asap7/mcr/base
NETLIST := $(ABS_BUILD)/synth/mcr.v
OUTLINE := $(ABS_BUILD)/floorplan/outline.mk

# the platform overwrites these, so they go on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ABS_BUILD)/orfs \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	MCR_ROOT=$(ROOT) MCR_PLATFORM=$(PLATFORM_DIR) MCR_NETLIST=$(NETLIST) MCR_OUTLINE=$(OUTLINE) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1

WRITE_DEF = $(LAYPNR) -threads $(THREADS) -exit $(ROOT)/tools/write_def.tcl

FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.py flow/scan_swap.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl tools/flow.mk tools/write_def.tcl
PLACE_SCRIPTS := flow/config.mk flow/pins.tcl flow/scan_stitch.tcl tools/place_repair.tcl tools/flow.mk tools/write_def.tcl tools/report_place.tcl

# synthesis
$(STAMPS)/synth.inputs: $(STAMPS)/platform.done FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(STAMPS)/platform.inputs $(RTL_FILES) tools/synth.tcl constraints/mcr_func.sdc

$(BUILD)/synth/mcr.v: $(STAMPS)/synth.inputs
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(PLATFORM_DIR) constraints/mcr_func.sdc $(ABS_BUILD)/synth $(THREADS) $(RTL_FILES) \
		> $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -h "cells, \|missed\|met" $(BUILD)/synth/synth.log | tail -3

# floorplan: outline, scan flops, SRAM columns, taps, grid
$(STAMPS)/floorplan.inputs: $(BUILD)/synth/mcr.v FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(STAMPS)/platform.inputs $(BUILD)/synth/mcr.v constraints/mcr_func.sdc $(FLOORPLAN_SCRIPTS)

$(BUILD)/floorplan/mcr.def: $(STAMPS)/floorplan.inputs
	@mkdir -p $(@D) $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	python3 flow/outline.py $(NETLIST) --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef --make $(OUTLINE) --json $(BUILD)/floorplan/outline.json
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/mcr_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(BUILD)/floorplan/flow.log 2>&1 || (tail -30 $(BUILD)/floorplan/flow.log; exit 1)
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan/mcr.odb
	MCR_ODB=$(RESULTS)/2_floorplan.odb MCR_DEF=$(ABS_BUILD)/floorplan/mcr.def $(WRITE_DEF) > $(BUILD)/floorplan/def.log 2>&1

# placement: pins, global placement, repair, detailed placement
$(STAMPS)/place.inputs: $(BUILD)/floorplan/mcr.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(BUILD)/floorplan/mcr.def constraints/mcr_func.sdc $(PLACE_SCRIPTS)

$(BUILD)/place/mcr.def: $(STAMPS)/place.inputs
	@mkdir -p $(@D)
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place > $(BUILD)/place/flow.log 2>&1 || (tail -30 $(BUILD)/place/flow.log; exit 1)
	cp $(RESULTS)/3_place.odb $(BUILD)/place/mcr.odb
	MCR_ODB=$(RESULTS)/3_place.odb MCR_DEF=$(ABS_BUILD)/place/mcr.def $(WRITE_DEF) > $(BUILD)/place/def.log 2>&1
	MCR_ROOT=$(ROOT) MCR_PLATFORM=$(PLATFORM_DIR) MCR_ODB=$(RESULTS)/3_place.odb MCR_REPORTS=$(ABS_BUILD)/place \
		$(LAYPNR) -threads $(THREADS) -exit tools/report_place.tcl > $(BUILD)/place/report.log 2>&1
	@cat $(BUILD)/place/wns.rpt $(BUILD)/place/tns.rpt
