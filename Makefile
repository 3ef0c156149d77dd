# ------------------------------------------------------------------
# Makefile: MVU implementation flow
# ------------------------------------------------------------------

LEVEL       ?= mvu_slice
BUILD_DIR   ?= build/$(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
THREADS     ?= 12
PERIOD_PS   ?= 1250
KIT_DIR     ?= $(FLOW_HOME)/platforms/asap7

export LEVEL BUILD_DIR DESIGN_JSON THREADS PERIOD_PS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAMP    := flow/stamp.sh
STAMPS   := $(BUILD_DIR)/stamps
PLATFORM := build/platform/platform.tcl

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Synthesis depends on the design's top, files, include folders and defines
# only, so that a bench or sign-off entry in the design file doesn't redo it.
SYNTH_KEY = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
              print(d["top"], *d["files"], *d.get("inc", []), *d.get("defines", []), sep=":")')

# The top is built on the slice's views. Its stages up to detailed routing
# read the views of the slice's clock stage, so that the top is placed and
# routed while the slice is routed; its repair stages and all after them
# read the slice's final views (flow library document, build time).
SLICE_EARLY_STAGE = clock
SLICE_EARLY_VIEWS = build/mvu_slice/views_$(SLICE_EARLY_STAGE)
BLOCK_VIEWS_mvu = build/mvu_slice/views/mvu_slice.lef build/mvu_slice/views/mvu_slice_slow.lib \
                  build/mvu_slice/views/mvu_slice_fast.lib
BLOCK_VIEWS_EARLY_mvu = $(SLICE_EARLY_VIEWS)/mvu_slice.lef $(SLICE_EARLY_VIEWS)/mvu_slice_slow.lib \
                        $(SLICE_EARLY_VIEWS)/mvu_slice_fast.lib
BLOCK_GDS_mvu   = build/mvu_slice/final.gds

# flow/mvu/setup.tcl reads the slice's views from SLICE_VIEWS.
SLICE_VIEWS_EARLY_mvu = SLICE_VIEWS=$(SLICE_EARLY_VIEWS)
EARLY_ENV = $(SLICE_VIEWS_EARLY_$(LEVEL))

FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/$(LEVEL)/setup.tcl $(PLATFORM) $(BLOCK_VIEWS_$(LEVEL))
FLOW_EARLY  = flow/common.tcl flow/scan.tcl flow/$(LEVEL)/setup.tcl $(PLATFORM) $(BLOCK_VIEWS_EARLY_$(LEVEL))
FUNC_SDC    = constraints/$(LEVEL).func.sdc

.PHONY: all platform synth floorplan global_place place views clock route repair finish eco \
        timing ci ci-function ci-flow early check-floorplan test-check-floorplan image clean-level FORCE \
        check-layout check-port-clocks check-clock-leaves flat-timing scan-shift power-sources test-checks \
        fit-rc check-rc check-margins check-bank-pads own-checks signoff signoff-level hold-classes

all: place

# ------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------

platform: $(PLATFORM)

build/platform/stamp: FORCE
	@$(STAMP) $@ flow/platform.tcl flow/layer_rc.tcl KIT_DIR=$(KIT_DIR)

$(PLATFORM): build/platform/stamp
	tclsh flow/platform.tcl $(KIT_DIR) build/platform

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

STAGE ?= place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb

$(STAMPS)/synth: FORCE | $(PLATFORM)
	@$(STAMP) $@ flow/synth.tcl flow/$(LEVEL)/setup.tcl $(PLATFORM) $(RTL) SYNTH_KEY=$(SYNTH_KEY) \
	    LEVEL=$(LEVEL) PERIOD_PS=$(PERIOD_PS)

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	yosys -c flow/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; false)
	@cat $(BUILD_DIR)/synth_cells.txt

$(STAMPS)/floorplan: $(BUILD_DIR)/synth.v $(BLOCK_VIEWS_EARLY_$(LEVEL)) FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(FLOW_EARLY) $(FUNC_SDC) $<

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(EARLY_ENV) $(OPENROAD) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; false)

$(STAMPS)/global_place: $(BUILD_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ flow/global_place.tcl $(FLOW_EARLY) $(FUNC_SDC) $<

$(BUILD_DIR)/global_place.odb: $(STAMPS)/global_place
	$(EARLY_ENV) $(OPENROAD) flow/global_place.tcl > $(BUILD_DIR)/global_place.log 2>&1 || (tail -20 $(BUILD_DIR)/global_place.log; false)

$(STAMPS)/place: $(BUILD_DIR)/global_place.odb FORCE
	@$(STAMP) $@ flow/place.tcl $(FLOW_EARLY) $(FUNC_SDC) $<

$(BUILD_DIR)/place.odb: $(STAMPS)/place
	$(EARLY_ENV) $(OPENROAD) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; false)
	@cat $(BUILD_DIR)/reports/place.summary.txt

# Timing of a stage's database in each mode, with the mode's own SDC
timing: $(BUILD_DIR)/$(STAGE).odb
	for mode in func shift; do \
	    MODE=$$mode STAGE=$(STAGE) $(OPENROAD) flow/timing.tcl > $(BUILD_DIR)/timing.$$mode.log 2>&1 \
	        || { tail -20 $(BUILD_DIR)/timing.$$mode.log; exit 1; }; \
	    cat $(BUILD_DIR)/reports/$(STAGE).$$mode.summary.txt; \
	done

# ------------------------------------------------------------------
# Views of a hardened level
# ------------------------------------------------------------------

# Abstract and timing models for the level above, from the final database
# (the landing checks take them from the placed one). Each corner's model is
# written in a session of its own.
VIEW_STAGE ?= final
VIEWS_NAME ?= views
VIEWS_DIR  := $(BUILD_DIR)/$(VIEWS_NAME)
export VIEWS_DIR

views: $(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL)_slow.lib $(VIEWS_DIR)/$(LEVEL)_typical.lib \
       $(VIEWS_DIR)/$(LEVEL)_fast.lib

$(STAMPS)/$(VIEWS_NAME): $(BUILD_DIR)/$(VIEW_STAGE).odb FORCE
	@$(STAMP) $@ flow/views.tcl flow/common.tcl flow/$(LEVEL)/setup.tcl $(FUNC_SDC) $< VIEW_STAGE=$(VIEW_STAGE)

$(VIEWS_DIR)/$(LEVEL).lef $(VIEWS_DIR)/$(LEVEL)_slow.lib &: $(STAMPS)/$(VIEWS_NAME)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=ss VIEW_NAME=slow VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views.slow.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/views.slow.log; false)

$(VIEWS_DIR)/$(LEVEL)_typical.lib: $(STAMPS)/$(VIEWS_NAME)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=tt VIEW_NAME=typical VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views.typical.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/views.typical.log; false)

$(VIEWS_DIR)/$(LEVEL)_fast.lib: $(STAMPS)/$(VIEWS_NAME)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=ff VIEW_NAME=fast VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/views.fast.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/views.fast.log; false)

clock: $(BUILD_DIR)/clock.odb
route: $(BUILD_DIR)/route.odb
repair: $(BUILD_DIR)/repair.odb
finish: $(BUILD_DIR)/final.odb

# The clock pins of hardened blocks and early pins are the top's alone.
CLOCK_BLOCKS_mvu = flow/clock_blocks.tcl

$(STAMPS)/clock: $(BUILD_DIR)/place.odb FORCE
	@$(STAMP) $@ flow/clock.tcl flow/clock_leaves.tcl flow/scan_order.tcl $(CLOCK_BLOCKS_$(LEVEL)) flow/$(LEVEL)/clock.tcl $(FLOW_EARLY) $(FUNC_SDC) $<

$(BUILD_DIR)/clock.odb: $(STAMPS)/clock
	$(EARLY_ENV) $(OPENROAD) flow/clock.tcl > $(BUILD_DIR)/clock.log 2>&1 || (tail -20 $(BUILD_DIR)/clock.log; false)
	@cat $(BUILD_DIR)/reports/clock.summary.txt $(BUILD_DIR)/reports/clock.tree.txt

$(STAMPS)/route: $(BUILD_DIR)/clock.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/$(LEVEL)/route.tcl flow/$(LEVEL)/clock.tcl $(FLOW_EARLY) $(FUNC_SDC) $<

$(BUILD_DIR)/route.odb: $(STAMPS)/route
	$(EARLY_ENV) $(OPENROAD) flow/route.tcl > $(BUILD_DIR)/route.log 2>&1 || (tail -20 $(BUILD_DIR)/route.log; false)
	@cat $(BUILD_DIR)/reports/global_route.summary.txt $(BUILD_DIR)/reports/route.summary.txt

LEVEL_REPAIR = $(wildcard flow/$(LEVEL)/repair.tcl)

# Timing repair on the extracted routed database, with the touched nets
# routed again
$(STAMPS)/repair: $(BUILD_DIR)/route.odb FORCE
	@$(STAMP) $@ flow/repair.tcl flow/run_repair.sh $(LEVEL_REPAIR) flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl $(FLOW_COMMON) $(FUNC_SDC) $<

$(BUILD_DIR)/repair.odb: $(STAMPS)/repair
	flow/run_repair.sh route repair $(OPENROAD)
	@cat $(BUILD_DIR)/reports/route_extracted.summary.txt $(BUILD_DIR)/reports/repair.summary.txt

# ECO on the repaired database: the repair stage again, from the repair's
# own database and extracted SPEF, with the nets of its router violations
# routed afresh.
$(STAMPS)/eco: $(BUILD_DIR)/repair.odb FORCE
	@$(STAMP) $@ flow/repair.tcl flow/run_repair.sh $(LEVEL_REPAIR) flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/route.tcl $(FLOW_COMMON) $(FUNC_SDC) $<

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco
	flow/run_repair.sh repair eco $(OPENROAD)
	@cat $(BUILD_DIR)/reports/repair_extracted.summary.txt $(BUILD_DIR)/reports/eco.summary.txt

# Further ECO rounds, each from the round before. The top's second round loads SS alone and its
# third repairs hold at FF alone. Its fourth loads both corners and mends
# the clock leaves, slew, setup and hold that the second round's routes
# left.
define eco_round
$$(STAMPS)/$(1): $$(BUILD_DIR)/$(2).odb FORCE
	@$$(STAMP) $$@ flow/repair.tcl flow/run_repair.sh $$(LEVEL_REPAIR) flow/$$(LEVEL)/clock.tcl flow/$$(LEVEL)/route.tcl $$(FLOW_COMMON) $$(FUNC_SDC) $$<

$$(BUILD_DIR)/$(1).odb: $$(STAMPS)/$(1)
	flow/run_repair.sh $(2) $(1) $$(OPENROAD)
	@cat $$(BUILD_DIR)/reports/$(1).summary.txt
endef
$(eval $(call eco_round,eco2,eco))
$(eval $(call eco_round,eco3,eco2))
$(eval $(call eco_round,eco4,eco3))

# The top's last slew misses get drivers of a faster flavour, with no
# routing (vt_eco).
$(STAMPS)/vt_eco: $(BUILD_DIR)/eco4.odb FORCE
	@$(STAMP) $@ flow/vt_eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $<

$(BUILD_DIR)/vt_eco.odb: $(STAMPS)/vt_eco
	ECO_FROM=eco4 ECO_TO=vt_eco $(OPENROAD) flow/vt_eco.tcl > $(BUILD_DIR)/vt_eco.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/vt_eco.log; false)
	@cat $(BUILD_DIR)/reports/vt_eco.summary.txt

# The slice ends after its first ECO round, which met setup at +15.8 ps
# (margin 10 ps) and hold at +8.9 ps at FF; its second and third rounds
# only chased the hold margin and cost a detailed route each (run
# ninth_pass).
LAST_ECO_mvu_slice = eco
LAST_ECO_mvu       = vt_eco
LAST_ECO           = $(LAST_ECO_$(LEVEL))

eco: $(BUILD_DIR)/$(LAST_ECO).odb

# The final database, DEF, netlist and GDS are written together, from the
# last ECO.
$(STAMPS)/finish: $(BUILD_DIR)/$(LAST_ECO).odb $(BLOCK_GDS_$(LEVEL)) FORCE
	@$(STAMP) $@ flow/finish.tcl $(FLOW_COMMON) $(BLOCK_GDS_$(LEVEL)) $<

$(BUILD_DIR)/final.odb: $(STAMPS)/finish
	FINISH_FROM=$(LAST_ECO) $(OPENROAD) flow/finish.tcl > $(BUILD_DIR)/finish.log 2>&1 || (tail -20 $(BUILD_DIR)/finish.log; false)
	@cat $(BUILD_DIR)/reports/final.area.rpt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Landing checks: the slice's flow through global placement and legalization,
# which fails on an unconstrained endpoint, an unmatched constraint, an illegal
# macro or an open supply, then the early sign-off of both levels and the
# floorplan check. Keep-outs are judged on legalized cells.
SLICE = LEVEL=mvu_slice BUILD_DIR=build/mvu_slice DESIGN_JSON=designs/mvu_slice.json
TOP   = LEVEL=mvu BUILD_DIR=build/mvu DESIGN_JSON=designs/mvu.json

# The function checks and the slice's flow run side by side.
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	python3 -m pytest -q model/test_model.py
	sh tests/check_margins.sh
	scripts/reset_xcheck.sh
	signoff run signoff/mvu.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/mvu_slice.toml --only lock,design,bench,coverage,mutants

ci-flow:
	tests/run_repair.sh build/run-repair-test
	$(MAKE) platform && tests/scan_order.sh && tests/clock_leaves.sh
	$(MAKE) place $(SLICE)
	$(MAKE) early $(SLICE)
	$(MAKE) check-floorplan test-check-floorplan $(SLICE) STAGE=place
	$(MAKE) views $(SLICE) VIEW_STAGE=place
	$(MAKE) early $(TOP)

EARLY_mvu_slice = $(BUILD_DIR)/place.odb
EARLY_mvu       = $(BUILD_DIR)/synth.v

early: $(EARLY_$(LEVEL))
	signoff run signoff/$(LEVEL).toml --early $(EARLY_$(LEVEL))

check-floorplan: $(BUILD_DIR)/$(STAGE).odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan.log 2>&1 \
	    || (grep "check_floorplan\|Error" $(BUILD_DIR)/check_floorplan.log; false)
	@grep "^check_floorplan" $(BUILD_DIR)/check_floorplan.log

# The check must pass on the placed slice and fail on the recorded bad case.
test-check-floorplan: $(BUILD_DIR)/$(STAGE).odb
	tests/check_floorplan.sh $<

# Picture of a stage: cells, flops, banks with their halos, straps and pins
image: $(BUILD_DIR)/$(STAGE).odb
	IMAGE_DB=$< IMAGE_BOXES=$(BUILD_DIR)/reports/$(STAGE).boxes $(OPENROAD) scripts/layout_boxes.tcl \
	    > $(BUILD_DIR)/image.log 2>&1 || (tail -20 $(BUILD_DIR)/image.log; false)
	python3 scripts/layout_image.py $(BUILD_DIR)/reports/$(STAGE).boxes $(BUILD_DIR)/reports/$(STAGE).png

# ------------------------------------------------------------------
# Own checks of a finished level
# ------------------------------------------------------------------

# Targets that sign-off does not measure: utilization, channels, SLVT share,
# hold buffers, port-register clocks, flat timing, scan shift and the supply
# feed points of the IR-drop check.
LAYOUT_STAGE ?= final
SCAN_NETLISTS_mvu_slice = $(BUILD_DIR)/final.v
SCAN_NETLISTS_mvu       = $(BUILD_DIR)/final.v build/mvu_slice/final.v

check-layout: $(BUILD_DIR)/$(LAYOUT_STAGE).odb
	CHECK_DB=$< $(OPENROAD) scripts/check_layout.tcl > $(BUILD_DIR)/check_layout.log 2>&1; \
	    status=$$?; grep "^check_layout" $(BUILD_DIR)/check_layout.log; exit $$status

# No buffer of the clock stage's tree drives registers over the level's
# leaf span (flow/clock_leaves.tcl); the stage itself stops on such a net.
check-clock-leaves: $(BUILD_DIR)/clock.odb
	CHECK_DB=$< $(EARLY_ENV) $(OPENROAD) scripts/check_clock_leaves.tcl > $(BUILD_DIR)/check_clock_leaves.log 2>&1; \
	    status=$$?; grep "^check_clock_leaves" $(BUILD_DIR)/check_clock_leaves.log; exit $$status

check-port-clocks: $(BUILD_DIR)/$(LAYOUT_STAGE).odb
	status=0; for corner in ss ff; do \
	    CHECK_CORNER=$$corner CHECK_DB=$< $(OPENROAD) scripts/check_port_clocks.tcl \
	        > $(BUILD_DIR)/check_port_clocks.$$corner.log 2>&1 || status=1; \
	    grep "^check_port_clocks" $(BUILD_DIR)/check_port_clocks.$$corner.log; \
	done; exit $$status

flat-timing: build/mvu/final.odb build/mvu_slice/final.odb
	status=0; for mode in func shift; do for corner in ss ff; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	        > build/mvu/flat_timing.$$mode.$$corner.log 2>&1 || status=1; \
	    grep "^flat_timing" build/mvu/flat_timing.$$mode.$$corner.log; \
	done; done; exit $$status

scan-shift: $(BUILD_DIR)/final.odb
	scripts/scan_shift.sh -o $(BUILD_DIR)/scan_shift $(LEVEL) $(SCAN_NETLISTS_$(LEVEL))

power-sources: $(BUILD_DIR)/final.odb
	LEVEL=$(LEVEL) SOURCES=signoff/$(LEVEL).sources.toml SOURCES_DB=$< $(OPENROAD) scripts/power_sources.tcl

# Layer RC fitted to the routed level's extraction, written to flow/layer_rc.tcl
# (a changed fit rebuilds every stage). The fit takes the route stage's
# database and one half of its nets, so that check-rc judges it on another
# database, and fit_rc.py --judge on the other half of the nets.
FIT_NETS ?= first

fit-rc: $(BUILD_DIR)/route.odb
	FIT_DB=$< FIT_TABLE=$(BUILD_DIR)/fit_rc.tsv $(OPENROAD) scripts/fit_rc.tcl > $(BUILD_DIR)/fit_rc.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/fit_rc.log; false)
	python3 scripts/fit_rc.py --table $(BUILD_DIR)/fit_rc.tsv --before build/platform/setrc.tcl \
	    --database $< --nets $(FIT_NETS) --out flow/layer_rc.tcl

check-rc: $(BUILD_DIR)/final.odb
	RC_DB=$< RC_TABLE=$(BUILD_DIR)/check_rc.tsv $(OPENROAD) scripts/check_rc.tcl > $(BUILD_DIR)/check_rc.log 2>&1; \
	    status=$$?; grep "^check_rc" $(BUILD_DIR)/check_rc.log; exit $$status

check-margins:
	python3 scripts/check_margins.py $(LEVEL)

# Sign-off draws no pins for the banks nested in the slice, so the top's DRC
# report flags the slice grid's V4 pads on them (M4.W.3). Each such marker must
# lie on a bank M4 pin, and a marker of any other rule that sign-off judges
# fails. Markers of the stock rules, which it leaves unjudged, are counted and
# must add up to its drc_stock_markers figure.
check-bank-pads:
	python3 scripts/check_bank_pads.py --report build/signoff/mvu/report.json

# Every own check of a finished level, each run even when another fails
OWN_CHECKS_mvu_slice = check-layout check-port-clocks scan-shift check-rc check-margins
OWN_CHECKS_mvu       = check-layout check-port-clocks scan-shift flat-timing check-bank-pads check-margins

own-checks: $(BUILD_DIR)/final.odb
	status=0; for check in $(OWN_CHECKS_$(LEVEL)); do $(MAKE) $$check || status=1; done; exit $$status

# A level from its checkout to GDS and views, its whole sign-off run and its
# own checks. The slice comes first, because the top is built on its views.
signoff-level:
	$(MAKE) finish views
	status=0; signoff run signoff/$(LEVEL).toml || status=1; \
	    $(MAKE) own-checks || status=1; exit $$status

# Both levels from an empty build. Once the slice's clock stage has written
# its views, the top's stages up to detailed routing run beside the rest of
# the slice, with the threads split between the two; the top's repair stages
# then wait for the slice's final views.
SLICE_THREADS ?= 8
TOP_EARLY_THREADS ?= 7

signoff:
	$(MAKE) views $(SLICE) THREADS=$(SLICE_THREADS) VIEW_STAGE=$(SLICE_EARLY_STAGE) VIEWS_NAME=views_$(SLICE_EARLY_STAGE)
	status=0; \
	    $(MAKE) route $(TOP) THREADS=$(TOP_EARLY_THREADS) > build/mvu.early.log 2>&1 & top=$$!; \
	    $(MAKE) signoff-level $(SLICE) THREADS=$(SLICE_THREADS) || status=1; \
	    wait $$top || status=1; cat build/mvu.early.log; \
	    $(MAKE) signoff-level $(TOP) || status=1; exit $$status

# Each own check must fail on its recorded bad cases.
test-checks: build/mvu_slice/final.odb build/mvu/final.odb
	tests/check_layout.sh build/mvu_slice/final.odb build/mvu/final.odb
	tests/check_port_clocks.sh build/mvu_slice/final.odb ss
	tests/check_flat_timing.sh build/mvu_slice/clock.odb build/mvu/place.odb \
	    build/mvu_slice/views/mvu_slice_slow.lib build/flat-test
	tests/check_scan_shift.sh build/mvu_slice/final.v build/mvu/final.v build/scan-shift-test
	tests/check_bank_pads.sh build/signoff/mvu/drc/violations.txt build/mvu/final.def build/mvu_slice/final.def \
	    build/signoff/mvu/report.json

include flow/hold_classes.mk
include flow/handoff.mk

FORCE:

clean-level:
	rm -rf $(BUILD_DIR)
