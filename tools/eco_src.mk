# release 1.2: patched copies of the frozen sources, their synthesis by gatesyn and the equivalence of the
# ECO netlist with them
ECO_BUILD ?= build/mcr_eco
ECO_CHANGE ?= blank_untracked
ECO_DIR := eco/$(ECO_CHANGE)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/model.patch
ECO_CASES := $(sort $(wildcard tests/cases/$(ECO_CHANGE)/bench/*))
ECO_RTL_FILES = $(ECO_SRC)/rtl/mcr_pkg.sv $(filter-out $(ECO_SRC)/rtl/mcr_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_COPIED := $(sort $(wildcard rtl/* tb/* model/*.py tests/cases/bench/*))

.PHONY: eco-src eco-synth eco-equiv

# The copies are made afresh and patched in order, the patched cases laid over the 1.1 ones.
eco-src: $(ECO_STAMPS)/src.done

$(ECO_STAMPS)/src.inputs: FORCE
	@scripts/stamp.sh $@ -- $(ECO_COPIED) $(ECO_PATCHES) $(ECO_CASES) tools/eco_src.mk

$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases/bench $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(if $(ECO_CASES),cp $(ECO_CASES) $(ECO_SRC)/tests/cases/bench/)
	if find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep -q .; then echo "eco-src: a patch did not apply cleanly"; exit 1; fi
	touch $@

# synthesis of the patched RTL, the reference of the equivalence check
eco-synth: $(ECO_BUILD)/synth/mcr.v

$(ECO_STAMPS)/synth.inputs: $(ECO_STAMPS)/src.done $(STAMPS)/platform.done FORCE
	@scripts/stamp.sh $@ $(THREADS) -- $(STAMPS)/platform.inputs $(ECO_RTL_FILES) tools/synth.tcl constraints/mcr_func.sdc

$(ECO_BUILD)/synth/mcr.v: $(ECO_STAMPS)/synth.inputs
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $(PLATFORM_DIR) constraints/mcr_func.sdc $(abspath $(ECO_BUILD))/synth $(THREADS) $(ECO_RTL_FILES) \
		> $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; exit 1)
	@grep -h "cells, \|missed\|met" $(ECO_BUILD)/synth/synth.log | tail -3

# the ECO's final netlist against the patched RTL
eco-equiv: $(ECO_BUILD)/synth/mcr.v $(ECO_BUILD)/final/mcr.def
	tools/equiv.sh --synth-netlist $(ECO_BUILD)/synth/mcr.v $(ECO_BUILD)/final/mcr.v $(ECO_BUILD)/equiv $(PLATFORM_DIR) \
		$(THREADS) $(ECO_RTL_FILES)
