# hand-off views of the final layout by laypnr: abstract, timing models by corner, netlist, parasitics,
# constraints and GDS
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast

.PHONY: views
views: $(VIEWS)/mcr.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/mcr_$(corner).lib) \
	$(VIEWS)/mcr.v $(VIEWS)/mcr.spef $(VIEWS)/mcr.gds $(VIEWS)/mcr_func.sdc $(VIEWS)/mcr_shift.sdc

# The models are written without the driving cells of the inputs, because the integrator's own drivers
# take their place, and a driver inside the model would count twice.
$(VIEWS)/mcr_model.sdc: constraints/mcr_func.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

$(VIEWS)/mcr_%.lib: $(BUILD)/final/mcr.def $(BUILD)/checks/mcr.spef $(VIEWS)/mcr_model.sdc tools/write_views.tcl
	MCR_PLATFORM=$(PLATFORM_DIR) MCR_ODB=$(ABS_BUILD)/final/mcr.odb MCR_SPEF=$(ABS_BUILD)/checks/mcr.spef \
		MCR_SDC=$(ABS_BUILD)/views/mcr_model.sdc MCR_CORNER=$* MCR_LIB=$(abspath $@) \
		$(LAYPNR) -threads $(THREADS) -exit tools/write_views.tcl > $(VIEWS)/model_$*.log 2>&1 \
		|| (tail -20 $(VIEWS)/model_$*.log; exit 1)
	@grep -h "worst slack" $(VIEWS)/model_$*.log

$(VIEWS)/mcr.lef: $(BUILD)/final/mcr.def tools/write_abstract.tcl
	@mkdir -p $(@D)
	MCR_ODB=$(ABS_BUILD)/final/mcr.odb MCR_LEF=$(abspath $@) \
		$(LAYPNR) -threads $(THREADS) -exit tools/write_abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
		|| (tail -20 $(VIEWS)/abstract.log; exit 1)

$(VIEWS)/mcr.v $(VIEWS)/mcr.gds: $(VIEWS)/mcr.%: $(BUILD)/final/mcr.def
	@mkdir -p $(@D)
	cp $(BUILD)/final/mcr.$* $@

$(VIEWS)/mcr.spef: $(BUILD)/checks/mcr.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/mcr_%.sdc: constraints/mcr_%.sdc
	@mkdir -p $(@D)
	cp $< $@
