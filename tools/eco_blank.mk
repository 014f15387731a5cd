# ECO of release 1.2 (blank of untracked overlays) by laypnr on the final database of release 1.1
ECO_BUILD ?= build/mcr_eco
ECO_ABS := $(abspath $(ECO_BUILD))
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RESULTS := $(ECO_ABS)/orfs/results/asap7/mcr/base
ECO_STEPS := place repair hold fill
# a run goes on from the database that the step before ECO_FROM saved
ECO_FROM ?= place

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config_route.mk WORK_HOME=$(ECO_ABS)/orfs \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	MCR_ROOT=$(ROOT) MCR_PLATFORM=$(PLATFORM_DIR) MCR_NETLIST=$(NETLIST) MCR_OUTLINE=$(OUTLINE) \
	MCR_SDC=$(ROOT)/constraints/mcr_func.sdc \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1

ECO_BLANK = MCR_ROOT=$(ROOT) MCR_PLATFORM=$(PLATFORM_DIR) MCR_THREADS=$(THREADS) \
	MCR_SDC=$(ROOT)/constraints/mcr_func.sdc MCR_SHIFT_SDC=$(ROOT)/constraints/mcr_shift.sdc \
	MCR_DONT_USE='$(FLOW_DONT_USE)' MCR_STEPS=$(ECO_ABS)/steps \
	MCR_BASE_ODB=$(ABS_BUILD)/final/mcr.odb MCR_BASE_ORDER=$(ABS_BUILD)/orfs/reports/asap7/mcr/base/scan_order.txt \
	$(LAYPNR) -threads $(THREADS) -exit $(ROOT)/tools/eco_blank.tcl

ECO_BLANK_SCRIPTS := $(LATE_SCRIPTS) tools/eco_blank.mk tools/eco_blank.tcl tools/check_drc.tcl \
	constraints/mcr_shift.sdc

# The 1.1 layout is built by its own stages, which redo nothing while their inputs are unchanged.
$(ECO_STAMPS)/eco_blank.inputs: $(BUILD)/final/mcr.def FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(BUILD)/final/mcr.odb $(RESULTS)/5_1_grt.sdc \
		$(BUILD)/orfs/reports/asap7/mcr/base/scan_order.txt $(ECO_BLANK_SCRIPTS)

$(ECO_BUILD)/final/mcr.def: $(ECO_STAMPS)/eco_blank.inputs
	@mkdir -p $(ECO_BUILD)/steps $(@D) $(ECO_RESULTS)
	@run=0; for step in $(ECO_STEPS); do \
		[ $$step = $(ECO_FROM) ] && run=1; \
		[ $$run = 1 ] || continue; \
		echo "ECO step $$step"; \
		MCR_STEP=$$step $(ECO_BLANK) > $(ECO_BUILD)/steps/$$step.log 2>&1 \
			|| { tail -30 $(ECO_BUILD)/steps/$$step.log; exit 1; }; \
		grep -h "FLW-087" $(ECO_BUILD)/steps/$$step.log; \
	done; \
	[ $$run = 1 ] || { echo "ECO_FROM=$(ECO_FROM) is none of $(ECO_STEPS)"; exit 1; }

# final database, netlist and GDS as the final stage of 1.1 writes them
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(ECO_BUILD)/steps/fill.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_BUILD)/final/flow.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/final/flow.log; exit 1)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final/mcr.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final/mcr.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final/mcr.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/mcr.gds
	cp $(ECO_BUILD)/steps/scan_order.txt $(ECO_BUILD)/final/scan_order.txt

# parasitics, timing of both modes at SS, TT and FF, and the router's rule check
	MCR_DEF=$(ECO_ABS)/final/mcr.def MCR_SPEF=$(ECO_ABS)/final/mcr.spef $(EXTRACT) > $(ECO_BUILD)/final/spef.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/final/spef.log; exit 1)
	MCR_STEP=report MCR_ODB=$(ECO_ABS)/final/mcr.odb MCR_SPEF=$(ECO_ABS)/final/mcr.spef MCR_REPORTS=$(ECO_ABS)/final \
		$(ECO_BLANK) > $(ECO_BUILD)/final/report.log 2>&1 || (tail -30 $(ECO_BUILD)/final/report.log; exit 1)
	MCR_ODB=$(ECO_ABS)/final/mcr.odb MCR_DRC=$(ECO_ABS)/final/drc.rpt $(LAYPNR) -threads $(THREADS) -exit tools/check_drc.tcl \
		> $(ECO_BUILD)/final/drc.log 2>&1 || (tail -20 $(ECO_BUILD)/final/drc.log; exit 1)
	@echo "router DRC violations: $$(grep -c '^violation type' $(ECO_BUILD)/final/drc.rpt || true)"
	@cat $(ECO_BUILD)/final/timing.rpt
