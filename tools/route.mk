# clock tree, routing, ECO and finishing by laypnr under OpenROAD-flow-scripts, from the placed database
ORFS_LATE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config_route.mk WORK_HOME=$(ABS_BUILD)/orfs \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	MCR_ROOT=$(ROOT) MCR_PLATFORM=$(PLATFORM_DIR) MCR_NETLIST=$(NETLIST) MCR_OUTLINE=$(OUTLINE) \
	MCR_SDC=$(ROOT)/constraints/mcr_func.sdc \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 \
	CTS_ARGS='$(CTS_ARGS)' POST_CTS_TCL=$(ROOT)/tools/cts_repair.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(ROOT)/tools/hold_repair.tcl

# The tree builder spends skew on timing unless it is bounded. 30 ps keeps the port registers within the
# specification's window of the mean, and 60 ps of slew at SS stays under 60 at the typical corner.
CTS_ARGS := -max_skew 30 -max_slew 60

CONGESTION_MAP = $(LAYPNR) -threads $(THREADS) -exit $(ROOT)/flow/congestion_map.tcl
REPORT_STAGE = MCR_ROOT=$(ROOT) MCR_PLATFORM=$(PLATFORM_DIR) $(LAYPNR) -threads $(THREADS) -exit $(ROOT)/tools/report_stage.tcl
# laypnr's extraction gives the nets about 12% more capacitance than the one that sign-off runs, so the
# routed layouts are extracted by OpenROAD, from their DEF, for the hold pass, the final report and the
# own checks (tools/README.rst, Extraction and its margin)
EXTRACT = MCR_PLATFORM=$(PLATFORM_DIR) openroad -no_splash -threads $(THREADS) -exit $(ROOT)/flow/extract.tcl

LATE_SCRIPTS := flow/config.mk flow/config_route.mk flow/fastroute.tcl flow/extract.tcl tools/route.mk tools/write_def.tcl \
	tools/report_stage.tcl
CTS_SCRIPTS := $(LATE_SCRIPTS) flow/cts.tcl flow/cts_sram.tcl flow/scan_restitch.tcl flow/lite_clock_delay.tcl flow/sram_clock_offset.tcl flow/port_buffers.tcl tools/cts_repair.tcl tools/hold_repair.tcl

# clock tree and repair at both corners
$(STAMPS)/cts.inputs: $(BUILD)/place/mcr.def FORCE
	@scripts/stamp.sh $@ $(THREADS) '$(CTS_ARGS)' -- $(BUILD)/place/mcr.def $(CTS_SCRIPTS)

$(BUILD)/cts/mcr.def: $(STAMPS)/cts.inputs
	@mkdir -p $(@D)
	rm -f $(RESULTS)/4_*
	$(ORFS_LATE) do-cts > $(BUILD)/cts/flow.log 2>&1 || (tail -30 $(BUILD)/cts/flow.log; exit 1)
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts/mcr.odb
	MCR_ODB=$(RESULTS)/4_cts.odb MCR_DEF=$(ABS_BUILD)/cts/mcr.def $(WRITE_DEF) > $(BUILD)/cts/def.log 2>&1
	MCR_ODB=$(RESULTS)/4_cts.odb MCR_REPORTS=$(ABS_BUILD)/cts MCR_PARASITICS=placement $(REPORT_STAGE) \
		> $(BUILD)/cts/report.log 2>&1
	@cat $(BUILD)/cts/timing.rpt

# global routing, its repair split by tools/hold_repair.tcl
GRT_SCRIPTS := $(LATE_SCRIPTS) tools/hold_repair.tcl

$(STAMPS)/grt.inputs: $(BUILD)/cts/mcr.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(BUILD)/cts/mcr.def $(GRT_SCRIPTS)

$(BUILD)/grt/mcr.def: $(STAMPS)/grt.inputs
	@mkdir -p $(@D)
	rm -f $(RESULTS)/5_1_*
	$(ORFS_LATE) do-grt > $(BUILD)/grt/flow.log 2>&1 || (tail -30 $(BUILD)/grt/flow.log; exit 1)
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/grt/mcr.odb
	cp $(ABS_BUILD)/orfs/reports/asap7/mcr/base/congestion.rpt $(BUILD)/grt/ 2>/dev/null || true
	MCR_ODB=$(RESULTS)/5_1_grt.odb MCR_DEF=$(ABS_BUILD)/grt/mcr.def $(WRITE_DEF) > $(BUILD)/grt/def.log 2>&1
	@grep -h "GRT-0096\|overflow\|Total" $(BUILD)/grt/flow.log | tail -4

# detailed routing
$(STAMPS)/route.inputs: $(BUILD)/grt/mcr.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(BUILD)/grt/mcr.def $(LATE_SCRIPTS)

$(BUILD)/route/mcr.def: $(STAMPS)/route.inputs
	@mkdir -p $(@D)
	rm -f $(RESULTS)/5_2_*
	$(ORFS_LATE) do-5_2_route > $(BUILD)/route/flow.log 2>&1 || (tail -30 $(BUILD)/route/flow.log; exit 1)
	cp $(RESULTS)/5_2_route.odb $(BUILD)/route/mcr.odb
	MCR_ODB=$(RESULTS)/5_2_route.odb MCR_DEF=$(ABS_BUILD)/route/mcr.def $(WRITE_DEF) > $(BUILD)/route/def.log 2>&1
	MCR_ODB=$(RESULTS)/5_2_route.odb MCR_REPORTS=$(ABS_BUILD)/route MCR_PARASITICS=extraction $(REPORT_STAGE) \
		> $(BUILD)/route/report.log 2>&1
	@cat $(BUILD)/route/timing.rpt

# ECO on the routed database
$(STAMPS)/eco.inputs: $(BUILD)/route/mcr.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(BUILD)/route/mcr.def $(LATE_SCRIPTS) tools/eco.tcl constraints/mcr_shift.sdc

$(BUILD)/eco/mcr.def: $(STAMPS)/eco.inputs
	@mkdir -p $(@D)
	MCR_PLATFORM=$(PLATFORM_DIR) MCR_SDC=$(ROOT)/constraints/mcr_func.sdc MCR_SHIFT_SDC=$(ROOT)/constraints/mcr_shift.sdc \
		MCR_DONT_USE='$(FLOW_DONT_USE)' MCR_ODB=$(RESULTS)/5_2_route.odb MCR_ODB_OUT=$(ABS_BUILD)/eco/mcr.odb MCR_REPORTS=$(ABS_BUILD)/eco \
		$(LAYPNR) -threads $(THREADS) -exit tools/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -30 $(BUILD)/eco/eco.log; exit 1)
	MCR_ODB=$(ABS_BUILD)/eco/mcr.odb MCR_DEF=$(ABS_BUILD)/eco/mcr.def $(WRITE_DEF) > $(BUILD)/eco/def.log 2>&1
	MCR_DEF=$(ABS_BUILD)/eco/mcr.def MCR_SPEF=$(ABS_BUILD)/eco/mcr.spef $(EXTRACT) > $(BUILD)/eco/spef.log 2>&1 \
		|| (tail -20 $(BUILD)/eco/spef.log; exit 1)
	@grep -h "FLW-084" $(BUILD)/eco/eco.log

# hold pass on sign-off's extraction of the ECO's layout
# The SPEF is left out of the stamp, since its header carries the date; the DEF that it comes from is in.
$(STAMPS)/eco_hold.inputs: $(BUILD)/eco/mcr.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(BUILD)/eco/mcr.def $(LATE_SCRIPTS) tools/eco_hold.tcl constraints/mcr_shift.sdc

$(BUILD)/eco_hold/mcr.def: $(STAMPS)/eco_hold.inputs
	@mkdir -p $(@D)
	MCR_PLATFORM=$(PLATFORM_DIR) MCR_SDC=$(ROOT)/constraints/mcr_func.sdc MCR_SHIFT_SDC=$(ROOT)/constraints/mcr_shift.sdc \
		MCR_DONT_USE='$(FLOW_DONT_USE)' MCR_ODB=$(ABS_BUILD)/eco/mcr.odb MCR_SPEF=$(ABS_BUILD)/eco/mcr.spef \
		MCR_ODB_OUT=$(ABS_BUILD)/eco_hold/mcr.odb MCR_REPORTS=$(ABS_BUILD)/eco_hold \
		$(LAYPNR) -threads $(THREADS) -exit tools/eco_hold.tcl > $(BUILD)/eco_hold/eco_hold.log 2>&1 \
		|| (tail -30 $(BUILD)/eco_hold/eco_hold.log; exit 1)
	MCR_ODB=$(ABS_BUILD)/eco_hold/mcr.odb MCR_DEF=$(ABS_BUILD)/eco_hold/mcr.def $(WRITE_DEF) > $(BUILD)/eco_hold/def.log 2>&1
	@grep -h "FLW-085" $(BUILD)/eco_hold/eco_hold.log

# fill, supplies, final database, netlist and GDS
$(STAMPS)/final.inputs: $(BUILD)/eco_hold/mcr.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(BUILD)/eco_hold/mcr.def $(LATE_SCRIPTS) flow/finish.tcl tools/check_drc.tcl scripts/check_layers.py

$(BUILD)/final/mcr.def: $(STAMPS)/final.inputs
	@mkdir -p $(@D)
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	MCR_ODB=$(ABS_BUILD)/eco_hold/mcr.odb MCR_ODB_OUT=$(RESULTS)/5_route.odb MCR_PLATFORM=$(PLATFORM_DIR) \
		$(LAYPNR) -threads $(THREADS) -exit flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 || (tail -30 $(BUILD)/final/finish.log; exit 1)
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	$(ORFS_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(BUILD)/final/flow.log 2>&1 || (tail -30 $(BUILD)/final/flow.log; exit 1)
	cp $(RESULTS)/6_final.odb $(BUILD)/final/mcr.odb
	cp $(RESULTS)/6_final.def $(BUILD)/final/mcr.def
	cp $(RESULTS)/6_final.v $(BUILD)/final/mcr.v
	cp $(RESULTS)/6_final.gds $(BUILD)/final/mcr.gds
	MCR_DEF=$(ABS_BUILD)/final/mcr.def MCR_SPEF=$(ABS_BUILD)/final/mcr.spef $(EXTRACT) > $(BUILD)/final/spef.log 2>&1 \
		|| (tail -20 $(BUILD)/final/spef.log; exit 1)
	MCR_ODB=$(RESULTS)/6_final.odb MCR_REPORTS=$(ABS_BUILD)/final MCR_PARASITICS=$(ABS_BUILD)/final/mcr.spef $(REPORT_STAGE) \
		> $(BUILD)/final/report.log 2>&1
	MCR_ODB=$(RESULTS)/6_final.odb MCR_DRC=$(ABS_BUILD)/final/drc.rpt $(LAYPNR) -threads $(THREADS) -exit tools/check_drc.tcl \
		> $(BUILD)/final/drc.log 2>&1 || (tail -20 $(BUILD)/final/drc.log; exit 1)
	python3 scripts/check_layers.py --def $(BUILD)/final/mcr.def --gds $(BUILD)/final/mcr.gds \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
		> $(BUILD)/final/layers.rpt || (cat $(BUILD)/final/layers.rpt; exit 1)
	@cat $(BUILD)/final/layers.rpt
	@cat $(BUILD)/final/timing.rpt

# parasitics of the final layout for the own checks and the views, those of the final report
$(BUILD)/checks/mcr.spef: $(BUILD)/final/mcr.def
	@mkdir -p $(@D)
	cp $(BUILD)/final/mcr.spef $@
