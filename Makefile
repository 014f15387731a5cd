# Atikokan-MCR block build
BUILD ?= build/mcr
RTL_DIR ?= rtl
THREADS ?= 6
ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_SOURCE ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(abspath $(BUILD))/platform/asap7
STAMPS := $(BUILD)/stamps
EARLY_OUT ?= build/signoff-early

RTL_FILES := $(RTL_DIR)/mcr_pkg.sv $(filter-out $(RTL_DIR)/mcr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

.PHONY: all platform synth floorplan place cts grt route route-eco final early check-floorplan check-floorplan-case checks signoff picture route-pictures clean FORCE
all: place

# the seven-metal platform
platform: $(STAMPS)/platform.done

$(STAMPS)/platform.inputs: FORCE
	@scripts/stamp.sh $@ $(PLATFORM_SOURCE) -- flow/trim_platform.py $(PLATFORM_SOURCE)/lef/asap7_tech_1x_201209.lef

$(STAMPS)/platform.done: $(STAMPS)/platform.inputs
	@mkdir -p $(BUILD)
	python3 flow/trim_platform.py $(PLATFORM_SOURCE) $(PLATFORM_DIR) > $(BUILD)/platform.log
	touch $@

include tools/flow.mk
include tools/route.mk
include tools/views.mk

synth: $(BUILD)/synth/mcr.v
floorplan: $(BUILD)/floorplan/mcr.def
place: $(BUILD)/place/mcr.def
cts: $(BUILD)/cts/mcr.def
grt: $(BUILD)/grt/mcr.def
route: $(BUILD)/route/mcr.def
route-eco: $(BUILD)/eco/mcr.def
final: $(BUILD)/final/mcr.def

early: $(BUILD)/place/mcr.def
	signoff run signoff/mcr.toml -j $(THREADS) --early $(BUILD)/place/mcr.def --out $(EARLY_OUT)

# The testbench's files stand as written, and changes made after them are patches in tests/bench that apply,
# in the order listed, to a copy in the build folder, which the sign-off configuration names.
BENCH_SRC := build/bench
BENCH_PATCHES := tests/bench/blank_untracked.patch tests/bench/cut_capture.patch

.PHONY: bench-src
bench-src: $(BENCH_SRC)/stamps/src.done

$(BENCH_SRC)/stamps/src.inputs: FORCE
	@scripts/stamp.sh $@ -- $(sort $(wildcard tb/*.sv)) $(BENCH_PATCHES)

$(BENCH_SRC)/stamps/src.done: $(BENCH_SRC)/stamps/src.inputs
	rm -rf $(BENCH_SRC)/tb
	cp -r tb $(BENCH_SRC)/tb
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SRC) < $$patch || exit 1; done
	if find $(BENCH_SRC)/tb -name '*.orig' -o -name '*.rej' | grep -q .; then echo "bench-src: a patch did not apply cleanly"; exit 1; fi
	touch $@

# equivalence of the final netlist with the RTL
.PHONY: equiv
equiv: final
	tools/equiv.sh --synth-netlist $(BUILD)/synth/mcr.v $(BUILD)/final/mcr.v $(BUILD)/equiv $(PLATFORM_DIR) $(THREADS) $(RTL_FILES)

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --outline $(BUILD)/floorplan/outline.json \
		--config flow/config.mk --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--macro-lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --reports $(FLOORPLAN_REPORTS)

check-floorplan-case:
	scripts/check_floorplan_case.sh

# The project's own checks on a final layout, then the whole sign-off.
LAYOUT ?= $(BUILD)
CHECKS ?= $(LAYOUT)/checks
SCAN_ORDER ?= $(BUILD)/orfs/reports/asap7/mcr/base/scan_order.txt
FLOORPLAN_DEF ?= $(BUILD)/place/mcr.def
FLOORPLAN_REPORTS ?= $(BUILD)/place
DESIGN_JSON ?= design.json
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_OUT ?= build/signoff
SIGNOFF_THREADS ?= 13
# --release for the release bars, under which nothing may be open
SIGNOFF_FLAGS ?=
SIGNOFF ?= signoff

.PHONY: check-layers check-grid-tracks check-slvt check-port-skew check-fourstate check-scan-chains check-scan-shift \
	check-reset-reach
checks: check-floorplan check-layers check-grid-tracks check-slvt check-port-skew check-fourstate check-scan-chains check-scan-shift \
	check-reset-reach

# every reset's assertion reaches, through logic, only state that the same reset clears
check-reset-reach: $(BUILD)/synth/mcr.v
	python3 scripts/check_reset_reach.py --netlist $(BUILD)/synth/mcr.v --liberty '$(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*' \
		--liberty $(LIB_DIR)/fakeram_256x64.lib --reset core_rst_n --reset pix_rst_n --reset lite_rst_n

check-layers: $(LAYOUT)/final/mcr.def
	python3 scripts/check_layers.py --def $(LAYOUT)/final/mcr.def --gds $(LAYOUT)/final/mcr.gds \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt

check-grid-tracks: $(LAYOUT)/final/mcr.def
	python3 scripts/check_grid_tracks.py --def $(LAYOUT)/final/mcr.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check-slvt: $(LAYOUT)/final/mcr.def
	python3 scripts/check_slvt.py --netlist $(LAYOUT)/final/mcr.v

check-port-skew: $(LAYOUT)/final/mcr.def $(CHECKS)/mcr.spef
	python3 scripts/check_port_skew.py --layout $(LAYOUT)/final/mcr.def --sdc constraints/mcr_func.sdc \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --threads $(THREADS) --work $(CHECKS)/port_skew \
		--corner slow $(CHECKS)/mcr.spef $(LIB_DIR)/*_LVT_SS_*.lib* $(LIB_DIR)/fakeram_256x64.lib \
		--corner fast $(CHECKS)/mcr.spef $(LIB_DIR)/*_LVT_FF_*.lib* $(LIB_DIR)/fakeram_256x64.lib

check-fourstate:
	python3 scripts/check_reset_fourstate.py --work $(CHECKS)/fourstate \
		$$(python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

check-scan-chains: $(LAYOUT)/final/mcr.def
	python3 scripts/check_scan_chains.py --netlist $(LAYOUT)/final/mcr.v

check-scan-shift: $(LAYOUT)/final/mcr.def
	python3 scripts/scan_shift_sim.py --netlist $(LAYOUT)/final/mcr.v --order $(SCAN_ORDER) \
		--work $(abspath $(CHECKS))/scan_shift

# The hand-off views are written first, since the sign-off compares the committed ones with them. Then the own
# checks run beside the whole sign-off, their output in checks.log beside the sign-off's folder, and the target
# fails if either failed.
SIGNOFF_CONFIG ?= signoff/mcr.toml
SIGNOFF_VIEWS ?= views
SIGNOFF_PREPARE ?= bench-src
SIGNOFF_CHECKS ?= checks

signoff: $(SIGNOFF_VIEWS) $(SIGNOFF_PREPARE)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
		( $(MAKE) -k $(SIGNOFF_CHECKS) > $(SIGNOFF_OUT).checks.log 2>&1 ) & checks=$$!; \
		$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
		if wait $$checks; then cat $(SIGNOFF_OUT).checks.log; echo "own checks: all passed"; \
		else cat $(SIGNOFF_OUT).checks.log; echo "own checks: FAILED"; status=1; fi; \
		exit $$status

picture: $(BUILD)/place/mcr.def
	QT_QPA_PLATFORM=offscreen MCR_PLATFORM=$(PLATFORM_DIR) MCR_DEF=$(abspath $(BUILD))/place/mcr.def \
		MCR_IMAGE=$(abspath $(BUILD))/place/mcr.png openroad -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/place/picture.log
	convert $(BUILD)/place/mcr.png -resize 900x -colors 64 PNG8:runs/mcr_placed.png

route-pictures: $(BUILD)/final/mcr.def
	QT_QPA_PLATFORM=offscreen MCR_PLATFORM=$(PLATFORM_DIR) MCR_DEF=$(abspath $(BUILD))/final/mcr.def \
		MCR_IMAGE=$(abspath $(BUILD))/final/mcr.png openroad -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/final/picture.log
	convert $(BUILD)/final/mcr.png -resize 900x -colors 64 PNG8:runs/mcr_routed.png
	MCR_ODB=$(abspath $(BUILD))/grt/mcr.odb MCR_MAP=$(abspath $(BUILD))/grt/congestion.map \
		$(CONGESTION_MAP) > $(BUILD)/grt/congestion_map.log
	python3 scripts/congestion_picture.py $(BUILD)/grt/congestion.map runs/mcr_congestion.png

clean:
	rm -rf $(BUILD)

# continuous integration: sign-off's lock, design, bench, coverage and mutant checks, the unit benches, the
# layout through routing with the own checks except the shift simulation, the hand-off views, the equivalence
# of the final netlist with the RTL, and the own checks' self-tests
CI_OUT ?= build/signoff-ci
CI_THREADS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LOG := build/ci-signoff.log

# The sign-off group runs on CI_THREADS and the unit benches beside the layout on THREADS. The self-tests read
# the final layout and its proof, so they follow them. The output of the parts that run beside the layout is
# held back until it is done so the log stays readable. Each part that fails fails the target.
CI_UNITS_LOG := build/ci-units.log

.PHONY: ci ci-signoff ci-units ci-layout ci-checks
ci:
	@mkdir -p $(dir $(CI_LOG))
	@status=0; \
		( $(MAKE) ci-signoff > $(CI_LOG) 2>&1 ) & group=$$!; \
		( $(MAKE) ci-units > $(CI_UNITS_LOG) 2>&1 ) & units=$$!; \
		if $(MAKE) ci-layout equiv; then \
			$(MAKE) ci-checks || { echo "ci: own check self-tests FAILED"; status=1; }; \
		else echo "ci: layout or equivalence FAILED; the self-tests were not run"; status=1; fi; \
		if wait $$units; then cat $(CI_UNITS_LOG); else cat $(CI_UNITS_LOG); echo "ci: unit benches FAILED"; status=1; fi; \
		if wait $$group; then cat $(CI_LOG); else cat $(CI_LOG); echo "ci: sign-off group FAILED"; status=1; fi; \
		exit $$status

ci-signoff: bench-src
	signoff run signoff/mcr.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)

ci-units:
	tests/unit/run_all.sh

ci-layout: final check-floorplan early check-layers check-grid-tracks check-slvt check-port-skew check-scan-chains \
	check-reset-reach views
	python3 scripts/check_slack.py $(BUILD)/place/wns.rpt --key place_setup
	python3 scripts/check_route.py --timing $(BUILD)/final/timing.rpt \
		--drc $(BUILD)/final/drc.rpt

ci-checks: check-floorplan-case check-fourstate
	tests/checks/run_selftest.sh
