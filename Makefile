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

.PHONY: all platform synth floorplan place cts grt route route-eco final eco early check-floorplan check-floorplan-case checks signoff picture route-pictures eco-pictures clean FORCE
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
include tools/eco_src.mk
include tools/eco_blank.mk

synth: $(BUILD)/synth/mcr.v
floorplan: $(BUILD)/floorplan/mcr.def
place: $(BUILD)/place/mcr.def
cts: $(BUILD)/cts/mcr.def
grt: $(BUILD)/grt/mcr.def
route: $(BUILD)/route/mcr.def
route-eco: $(BUILD)/eco/mcr.def
final: $(BUILD)/final/mcr.def

# release 1.2, the blank of untracked overlays as an ECO on the final layout of release 1.1
eco: $(ECO_BUILD)/final/mcr.def

early: $(BUILD)/place/mcr.def
	signoff run signoff/mcr.toml -j $(THREADS) --early $(BUILD)/place/mcr.def --out $(EARLY_OUT)

# The testbench's files stand as written, and changes made after them are patches in tests/bench that apply,
# in the order listed, to a copy in the build folder, which the sign-off configuration names.
BENCH_SRC := build/bench
BENCH_PATCHES := tests/bench/blank_untracked.patch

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

# The project's own checks on a final layout, then the whole sign-off. The checks read the layout of release
# 1.1 by default, and the ECO's with the settings of checks-eco.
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

check-fourstate: $(if $(filter-out design.json,$(DESIGN_JSON)),eco-src)
	python3 scripts/check_reset_fourstate.py --work $(CHECKS)/fourstate \
		$$(python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

check-scan-chains: $(LAYOUT)/final/mcr.def
	python3 scripts/check_scan_chains.py --netlist $(LAYOUT)/final/mcr.v

check-scan-shift: $(LAYOUT)/final/mcr.def
	python3 scripts/scan_shift_sim.py --netlist $(LAYOUT)/final/mcr.v --order $(SCAN_ORDER) \
		--work $(abspath $(CHECKS))/scan_shift

# The ECO's own checks, and the base layout held to the final DEF that the release run of 1.1 signed off. The
# ECO keeps the placement, so the floorplan check reads the slack reports of the base's placement.
ECO_CHECK_SETTINGS = LAYOUT=$(ECO_BUILD) CHECKS=$(ECO_BUILD)/checks SCAN_ORDER=$(ECO_BUILD)/final/scan_order.txt \
	FLOORPLAN_DEF=$(ECO_BUILD)/final/mcr.def DESIGN_JSON=$(ECO_DIR)/design.json

.PHONY: checks-eco views-eco check-base-def signoff-base
checks-eco: check-base-def
	$(MAKE) -k checks $(ECO_CHECK_SETTINGS)

check-base-def: $(BUILD)/final/mcr.def
	sha256sum -c eco/base_def.sha256

views-eco:
	$(MAKE) views VIEW_LAYOUT=$(ECO_BUILD)

$(ECO_BUILD)/checks/mcr.spef: $(ECO_BUILD)/final/mcr.def
	@mkdir -p $(@D)
	cp $(ECO_BUILD)/final/mcr.spef $@

# The hand-off views are written first, since the sign-off compares the committed ones with them. Then the own
# checks run beside the whole sign-off, their output in checks.log beside the sign-off's folder, and the target
# fails if either failed. Without settings it signs off the ECO of release 1.2, and signoff-base the layout of
# release 1.1 on its own configuration.
SIGNOFF_CONFIG ?= signoff/mcr_eco.toml
SIGNOFF_VIEWS ?= views-eco
SIGNOFF_PREPARE ?= eco-src eco-synth
SIGNOFF_CHECKS ?= checks-eco

signoff-base:
	$(MAKE) signoff SIGNOFF_CONFIG=signoff/mcr.toml SIGNOFF_VIEWS=views SIGNOFF_PREPARE= SIGNOFF_CHECKS=checks \
		SIGNOFF_OUT=build/signoff-base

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

# Pictures of the ECO layout: the whole block, and four windows of 12 x 9 um around the new cells, drawn
# without nets, with the new cells outlined in red (scripts/mark_cells.py), side by side in the order of
# ECO_WINDOWS, left to right and top to bottom.
ECO_WINDOWS := regs:89:27:101:36 read:62:22:74:31 fit:165:31:177:40 warp:226:26:238:35
ECO_PICTURES := $(ECO_BUILD)/final/pictures
ECO_NEW_CELLS := --prefix eco_blank_ --prefix u_regs.cfg_blank_untracked --prefix u_fit.ovl_untracked --prefix u_warp.blank

eco-pictures: $(ECO_BUILD)/final/mcr.def scripts/mark_cells.py flow/picture.tcl
	@mkdir -p $(ECO_PICTURES)
	QT_QPA_PLATFORM=offscreen MCR_PLATFORM=$(PLATFORM_DIR) MCR_DEF=$(abspath $(ECO_BUILD))/final/mcr.def \
		MCR_IMAGE=$(abspath $(ECO_PICTURES))/mcr.png openroad -threads $(THREADS) -exit flow/picture.tcl \
		> $(ECO_PICTURES)/picture.log
	convert $(ECO_PICTURES)/mcr.png -resize 900x -colors 64 PNG8:runs/mcr_eco_routed.png
	QT_QPA_PLATFORM=offscreen MCR_PLATFORM=$(PLATFORM_DIR) MCR_DEF=$(abspath $(ECO_BUILD))/final/mcr.def \
		MCR_IMAGE=$(abspath $(ECO_PICTURES))/window.png MCR_WINDOWS='$(foreach w,$(ECO_WINDOWS),{$(subst :, ,$(w))})' \
		openroad -threads $(THREADS) -exit flow/picture.tcl > $(ECO_PICTURES)/windows.log
	for window in $(ECO_WINDOWS); do \
		set -- $$(echo $$window | tr ':' ' '); \
		python3 scripts/mark_cells.py --def $(ECO_BUILD)/final/mcr.def \
			--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ECO_NEW_CELLS) --window $$2 $$3 $$4 $$5 \
			$(ECO_PICTURES)/window_$$1.png $(ECO_PICTURES)/marked_$$1.png || exit 1; \
	done
	convert \( $(ECO_PICTURES)/marked_regs.png $(ECO_PICTURES)/marked_read.png -bordercolor white -border 6 +append \) \
		\( $(ECO_PICTURES)/marked_fit.png $(ECO_PICTURES)/marked_warp.png -bordercolor white -border 6 +append \) \
		-append -colors 64 PNG8:runs/mcr_eco_cells.png

clean:
	rm -rf $(BUILD)

# continuous integration: sign-off's design, bench, coverage and mutant checks of the block and of the ECO on
# its patched copies, unit benches, the layout through routing with the own checks except the shift simulation,
# the ECO on that layout with the same checks, the hand-off views of both, and the equivalence of each final
# netlist with its RTL
CI_OUT ?= build/signoff-ci
CI_ECO_OUT ?= build/signoff-ci-eco
CI_THREADS ?= 6
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LOG := build/ci-signoff.log
CI_ECO_LOG := build/ci-signoff-eco.log

# The two sign-off groups run on CI_THREADS each and the unit benches beside the layout on THREADS. Once the
# final layout of 1.1 is built, its own checks, views and equivalence proof, then the checks' self-tests,
# which read that layout and its proof, run beside the ECO on it. Their output is held back until the layouts
# are done so the logs stay readable. Each part that fails, or leaves no exit status, fails the target.
CI_UNITS_LOG := build/ci-units.log
CI_LAYOUT_LOG := build/ci-layout.log
CI_SELFTEST_LOG := build/ci-checks.log

.PHONY: ci ci-signoff ci-signoff-eco ci-units ci-layout ci-layout-eco ci-checks
ci:
	@mkdir -p $(dir $(CI_LOG))
	@rm -f $(CI_LAYOUT_LOG).rc $(CI_SELFTEST_LOG).rc
	@status=0; \
		( $(MAKE) ci-signoff > $(CI_LOG) 2>&1 ) & group=$$!; \
		( $(MAKE) ci-signoff-eco > $(CI_ECO_LOG) 2>&1 ) & eco_group=$$!; \
		( $(MAKE) ci-units > $(CI_UNITS_LOG) 2>&1 ) & units=$$!; \
		if $(MAKE) final; then \
			( $(MAKE) ci-layout equiv > $(CI_LAYOUT_LOG) 2>&1; echo $$? > $(CI_LAYOUT_LOG).rc; \
			  $(MAKE) ci-checks > $(CI_SELFTEST_LOG) 2>&1; echo $$? > $(CI_SELFTEST_LOG).rc ) & base=$$!; \
			$(MAKE) ci-layout-eco eco-equiv || { echo "ci: ECO layout or equivalence FAILED"; status=1; }; \
			wait $$base; \
			cat $(CI_LAYOUT_LOG); \
			[ "$$(cat $(CI_LAYOUT_LOG).rc 2>/dev/null)" = 0 ] || { echo "ci: layout or equivalence FAILED"; status=1; }; \
			cat $(CI_SELFTEST_LOG); \
			[ "$$(cat $(CI_SELFTEST_LOG).rc 2>/dev/null)" = 0 ] || { echo "ci: own check self-tests FAILED"; status=1; }; \
		else echo "ci: final layout FAILED; its checks, the ECO and the self-tests were not run"; status=1; fi; \
		if wait $$units; then cat $(CI_UNITS_LOG); else cat $(CI_UNITS_LOG); echo "ci: unit benches FAILED"; status=1; fi; \
		if wait $$group; then cat $(CI_LOG); else cat $(CI_LOG); echo "ci: sign-off group FAILED"; status=1; fi; \
		if wait $$eco_group; then cat $(CI_ECO_LOG); else cat $(CI_ECO_LOG); echo "ci: ECO sign-off group FAILED"; status=1; fi; \
		exit $$status

ci-signoff:
	signoff run signoff/mcr.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)

ci-signoff-eco: eco-src
	signoff run signoff/mcr_eco.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI_ECO_OUT)

ci-units:
	tests/unit/run_all.sh

ci-layout: final check-floorplan early check-layers check-grid-tracks check-slvt check-port-skew check-scan-chains views
	python3 scripts/check_slack.py $(BUILD)/place/wns.rpt --key place_setup
	python3 scripts/check_route.py --timing $(BUILD)/final/timing.rpt \
		--drc $(BUILD)/final/drc.rpt

# The ECO keeps the pins and the outline, so its abstract must equal the one of the base layout.
ci-layout-eco: eco check-base-def views-eco
	$(MAKE) -k check-floorplan check-layers check-grid-tracks check-slvt check-port-skew check-scan-chains $(ECO_CHECK_SETTINGS)
	cmp $(BUILD)/views/mcr.lef $(ECO_BUILD)/views/mcr.lef
	python3 scripts/check_route.py --timing $(ECO_BUILD)/final/timing.rpt \
		--drc $(ECO_BUILD)/final/drc.rpt

ci-checks: check-floorplan-case check-fourstate
	tests/checks/run_selftest.sh
