# Segmenter build

DESIGN := segmenter
NUM_CORES ?= 4
REVISION ?= base
BASE_BUILD := build/$(DESIGN)
FLOW_CONFIG := flow/config.mk

# Outline and placement settings of each revision
# REVISION selects the outline. The base (build/segmenter) is synthesized and
# laid out at 52% utilization. The narrowed revision (build/segmenter_narrow)
# gives up a strip along the east edge, and the column revision
# (build/segmenter_column) stands in a die 1,200.00 um wide with pixels at the
# south edge and records at the north. Both read the base's synthesized
# netlist unchanged, stitch the scan chains in the base's order before global
# placement, and redo floorplan, grid, placement, clock tree and routing.
# COLUMN_TRIAL=NAME builds a trial of the column in build/segmenter_column_NAME.
# flow/config.mk holds the base's values. Each revision sets its own here, so
# that neither inherits the other's through the environment when one build
# calls the other; the command line may still change them.
flow_default = $(shell sed -n 's/^export $(1) ?= *//p' $(FLOW_CONFIG))
CORE_HEIGHT := $(call flow_default,CORE_HEIGHT)
CHANNEL_C_WIDTH := $(call flow_default,CHANNEL_C_WIDTH)
EAST_PIN_OFFSET := $(call flow_default,EAST_PIN_OFFSET)
WEST_STRIP_WIDTH := $(call flow_default,WEST_STRIP_WIDTH)
CHANNEL_A_WIDTH := $(call flow_default,CHANNEL_A_WIDTH)
CHANNEL_B_WIDTH := $(call flow_default,CHANNEL_B_WIDTH)
EAST_STRIP_WIDTH := $(call flow_default,EAST_STRIP_WIDTH)
ifeq ($(REVISION),base)
REVISION_NAME := $(DESIGN)
UTILIZATION_TARGET := 52
CORE_WIDTH := $(call flow_default,CORE_WIDTH)
PLACE_DENSITY := $(call flow_default,PLACE_DENSITY)
CHANNEL_C_EXPECTED := 552.00
SCAN_CHAIN_ORDER :=
REFERENCE_DEF :=
EARLY_REFERENCE_DEF :=
else ifeq ($(REVISION),narrow)
REVISION_NAME := $(DESIGN)_narrow
UTILIZATION_TARGET := 56
CORE_WIDTH := 1585.92
PLACE_DENSITY := $(call flow_default,PLACE_DENSITY)
CHANNEL_C_EXPECTED := 480.00
SCAN_CHAIN_ORDER := $(BASE_BUILD)/flow/reports/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt
REFERENCE_DEF := $(BASE_BUILD)/final.def
EARLY_REFERENCE_DEF := $(BASE_BUILD)/global_place.def
# The four-state reset check runs on the revision's own routed netlist
XCHECK_NETLIST = $(RESULTS)/6_final.v
XCHECK_PREREQUISITE = $(FINAL_DEF)
else ifeq ($(REVISION),column)
REVISION_NAME := $(DESIGN)_column
# The chip fixes the column's width and its macro tiers fix the height, so
# its rows are the fewest that the tiers and the supply allow and utilization
# follows from the cell area: 49.3% in releases 2.0 and 2.1 (doc/plan.rst, Second
# spin), where the other revisions' outlines are set at 52% and 56%.
UTILIZATION_TARGET := 50
CORE_WIDTH := 1179.84
COLUMN_CORE_HEIGHT ?= 2373.84
CORE_HEIGHT := $(COLUMN_CORE_HEIGHT)
PLACE_DENSITY := $(or $(COLUMN_PLACE_DENSITY),$(call flow_default,PLACE_DENSITY))
CHANNEL_C_EXPECTED :=
SCAN_CHAIN_ORDER := $(BASE_BUILD)/flow/reports/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt
REFERENCE_DEF := $(BASE_BUILD)/final.def
EARLY_REFERENCE_DEF := $(BASE_BUILD)/global_place.def
XCHECK_NETLIST = $(RESULTS)/6_final.v
XCHECK_PREREQUISITE = $(FINAL_DEF)
else
$(error REVISION is base, narrow or column, not '$(REVISION)')
endif
LAYOUT_REVISION := $(REVISION)
COLUMN_ARRANGEMENT ?= $(call flow_default,COLUMN_ARRANGEMENT)
COLUMN_CHANNEL_AB ?= $(call flow_default,COLUMN_CHANNEL_AB)
COLUMN_SOUTH_BAND ?= $(call flow_default,COLUMN_SOUTH_BAND)
COLUMN_METAL2_ADJUSTMENT ?= $(call flow_default,COLUMN_METAL2_ADJUSTMENT)
COLUMN_METAL4_ADJUSTMENT ?= $(call flow_default,COLUMN_METAL4_ADJUSTMENT)
FLOW_VARIANT := $(REVISION)
BUILD := build/$(REVISION_NAME)$(if $(filter column,$(REVISION)),$(if $(COLUMN_TRIAL),_$(COLUMN_TRIAL)))
STAMPS := $(BUILD)/stamps
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
SIGNOFF_NAME := $(REVISION_NAME)
SIGNOFF_CONFIG := signoff/$(REVISION_NAME).toml

# Sources and constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SCAN_OUTPUTS := scan_out
UNIT_MODULES ?= pixel_input line_buffer_site horizontal_lags texture_energy accumulator classifier \
  region_labeler record_output apb_registers core_settings

# Results of each stage
# Every revision reads the base's synthesized netlist.
SYNTH_DIR := $(BASE_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
UNIT_REPORT := $(BASE_BUILD)/synth_units.txt
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
GLOBAL_PLACE_DB := $(RESULTS)/3_3_place_gp.odb
PLACE_DB := $(RESULTS)/3_6_place_repair_timing.odb
GLOBAL_PLACE_DEF := $(BUILD)/global_place.def
PLACE_DEF := $(BUILD)/placed.def
EARLY_DEF ?= $(PLACE_DEF)
EQUIVALENCE_NETLIST ?= $(GLOBAL_PLACE_DEF:.def=.v)

# Stage inputs
FLOORPLAN_SCRIPTS := flow/tracks.tcl flow/floorplan_hook.tcl flow/scan_replace.tcl flow/tie_share.tcl flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl \
  flow/set_rc.tcl flow/spares.tcl
PLACE_SCRIPTS := flow/pre_global_place_hook.tcl flow/global_place_hook.tcl flow/scan_stitch.tcl flow/control_trees.tcl \
  flow/sram_capture.tcl
CHECK_SCRIPT := flow/check_placed.tcl

# The flow reads the outline and placement settings from the environment
export CORE_WIDTH CORE_HEIGHT CHANNEL_C_WIDTH EAST_PIN_OFFSET PLACE_DENSITY LAYOUT_REVISION
export WEST_STRIP_WIDTH CHANNEL_A_WIDTH CHANNEL_B_WIDTH EAST_STRIP_WIDTH
export COLUMN_ARRANGEMENT COLUMN_CHANNEL_AB COLUMN_SOUTH_BAND COLUMN_METAL2_ADJUSTMENT COLUMN_METAL4_ADJUSTMENT
# The derived revisions stitch the base's chain order before placement
SCAN_STITCH_BEFORE_PLACEMENT := $(if $(filter base,$(REVISION)),0,1)
CAPTURE_AT_SRAM_PINS := $(if $(filter column,$(REVISION)),$(or $(COLUMN_CAPTURE_AT_SRAM_PINS),0),0)
export SCAN_STITCH_BEFORE_PLACEMENT CAPTURE_AT_SRAM_PINS
export SCAN_CHAIN_ORDER := $(if $(SCAN_CHAIN_ORDER),$(abspath $(SCAN_CHAIN_ORDER)))
FLOW_SETTINGS = $(NUM_CORES) $(FLOW_VARIANT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CHANNEL_C_WIDTH) $(EAST_PIN_OFFSET) $(PLACE_DENSITY) \
  $(WEST_STRIP_WIDTH) $(CHANNEL_A_WIDTH) $(CHANNEL_B_WIDTH) $(EAST_STRIP_WIDTH) \
  $(if $(filter column,$(REVISION)),$(COLUMN_ARRANGEMENT) $(COLUMN_CHANNEL_AB) $(COLUMN_SOUTH_BAND) $(COLUMN_METAL2_ADJUSTMENT) \
  $(COLUMN_METAL4_ADJUSTMENT) $(SCAN_STITCH_BEFORE_PLACEMENT) $(CAPTURE_AT_SRAM_PINS))

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: views picture model-test all synth floorplan global-place place ci-flow equivalence early bench test check-layout check-layout-selftest FORCE

all: place

# Write a stamp of input hashes: $(1) stage, $(2) files, $(3) settings
# Each stage keeps its database under the revision's build folder and runs
# again only when the content of its inputs changes: its stamp lists the
# hashes of its inputs and is rewritten only when they differ.
# The new stamp is written under the shell's process number, since
# revisions built side by side check the changed copy's stamps at once.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.$$$$.new; sha256sum $(2) > $$new && echo '$(strip $(3))' >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(1): inputs changed"; fi
endef

# Synthesis, in the base's build folder only
ifeq ($(REVISION),base)
$(STAMPS)/synth: FORCE
	$(call stamp,synth,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk tools/unit_report.py,$(UNIT_MODULES))

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(call synthesize,$(SYNTH_DIR),)
	$(call synthesize,$(BUILD)/synth_units,$(UNIT_MODULES))
	python3 tools/unit_report.py $(BUILD)/synth_units/units.v $(BUILD)/synth_units/unit_usage.txt \
	  $(SYNTH_DIR)/cell_usage.txt $(UNIT_REPORT)
else

# A later revision takes the base's netlist and chain order, built in the base's folder
$(SYNTH_NETLIST): FORCE
	$(MAKE) --no-print-directory REVISION=base synth

$(SCAN_CHAIN_ORDER): FORCE
	$(MAKE) --no-print-directory REVISION=base global-place

$(REFERENCE_DEF) $(EARLY_REFERENCE_DEF): FORCE
	$(MAKE) --no-print-directory REVISION=base $@
endif

synth: $(SYNTH_NETLIST)

# Floorplan: outline, pins, macros, scan flops and power grid
$(STAMPS)/floorplan: FORCE | $(SYNTH_NETLIST)
	$(call stamp,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS),$(FLOW_SETTINGS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(call run_flow,do-1_synth do-floorplan)

floorplan: $(FLOORPLAN_DB)

# Global placement with the scan chains stitched
$(STAMPS)/global-place: FORCE | $(FLOORPLAN_DB) $(SCAN_CHAIN_ORDER)
	$(call stamp,global-place,$(STAMPS)/floorplan $(PLACE_SCRIPTS) $(SCAN_CHAIN_ORDER),$(PLACE_DENSITY))

$(GLOBAL_PLACE_DB): $(STAMPS)/global-place
	$(call run_flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(GLOBAL_PLACE_DEF): $(GLOBAL_PLACE_DB)
	$(call export_layout,$<,$@,$(@:.def=.v))

global-place: $(GLOBAL_PLACE_DEF)

# Placement: buffering, detailed placement and setup repair at both corners
$(STAMPS)/place: FORCE | $(GLOBAL_PLACE_DB)
	$(call stamp,place,$(STAMPS)/global-place flow/place_repair.tcl,)

$(PLACE_DB): $(STAMPS)/place
	$(call run_flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call run_script,flow/place_repair.tcl,3_6_place_repair_timing)

$(PLACE_DEF): $(PLACE_DB)
	$(call export_layout,$<,$@,$(@:.def=.v))

place: $(PLACE_DEF)
	$(call check_layout_db,$(PLACE_DB),$(CHECK_SCRIPT),$(BUILD)/check_placed.log,1)

# Checks of every landing, on the flow through global placement
ci-flow: $(GLOBAL_PLACE_DEF)
	$(call check_layout_db,$(GLOBAL_PLACE_DB),$(CHECK_SCRIPT),$(BUILD)/check_global_place.log,0)

# Equivalence of the last netlist of the flow with the RTL
equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(call prove_equal,$(EQUIVALENCE_NETLIST),$(realpath $(BUILD))/equivalence,$(SYNTH_DIR)/hints,0)

# Spare cells: all present, fixed, inputs tied by their own cluster, outputs
# open; the self-test connects one spare output in a copy
SPARES_DEF ?= $(PLACE_DEF)

.PHONY: check-spares check-spares-selftest

SPARE_REGIONS := $(if $(filter column,$(REVISION)),column,base)

check-spares: $(SPARES_DEF)
	python3 scripts/check_spares.py --def $(SPARES_DEF) --regions $(SPARE_REGIONS)

check-spares-selftest: $(SPARES_DEF)
	python3 scripts/check_spares.py --def $(SPARES_DEF) --regions $(SPARE_REGIONS) --self-test

# Check that a copy of the netlist with one gate changed is found unequal
.PHONY: equivalence-selftest

equivalence-selftest: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(call prove_equal,$(EQUIVALENCE_NETLIST),$(realpath $(BUILD))/equivalence_selftest,$(SYNTH_DIR)/hints,1,--change-gate)

# Sign-off
early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) -j $(NUM_CORES)

BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench -j $(NUM_CORES)

# Layout targets of the plan
# Layout check of a DEF: $(1) DEF, $(2) tolerance on utilization in points,
# $(3) the base's DEF whose west and south pins and east order the revision keeps
layout_check = python3 scripts/check_layout.py --revision $(REVISION) --def $(1) --utilization $(or $(4),$(UTILIZATION_TARGET)) \
  --tolerance $(2) $(if $(or $(strip $(CHANNEL_C_WIDTH)),$(CHANNEL_C_EXPECTED)),--channel-c $(or $(strip $(CHANNEL_C_WIDTH)),$(CHANNEL_C_EXPECTED))) \
  $(if $(3),--reference-def $(3)) \
  --setting MIN_ROUTING_LAYER=Metal2 --setting MAX_ROUTING_LAYER=Metal5

# The placed design is checked against the final utilization less what the
# clock tree, hold repair and the ECO stage add after placement, with the
# final layout's tolerance of 2 points. In release 1.3 they added 2.4 points
# to the base (48.65% placed, 51.06% final) and 2.3 to the narrowed revision
# (52.75%, 55.01%); before release 1.3, with the enables' multiplexers in the
# netlist, they added about 2 and the placed check took 3 points around the
# final target. A later revision's pins are compared with the base's globally
# placed DEF, whose pins are final.
PLACED_GROWTH := 2.5
PLACED_UTILIZATION := $(shell echo "$(UTILIZATION_TARGET) - $(PLACED_GROWTH)" | bc)

check-layout: $(EARLY_DEF) $(EARLY_REFERENCE_DEF)
	$(call layout_check,$(EARLY_DEF),2,$(EARLY_REFERENCE_DEF),$(PLACED_UTILIZATION))

check-layout-selftest:
	python3 scripts/check_layout.py --self-test

# Routing model: per-layer supply against demand in each region, calibrated
# on the routed base (runs/routing_model.rst). It predicts a revision from its
# global placement, and compares the prediction with the revision's global
# and detailed routes once they exist. It is a judgement aid with no pass or
# fail of its own, but fails on input that it cannot read.
ROUTING_FACTORS := $(BUILD)/routing_factors.json
BASE_GLOBAL_PLACE_DEF := $(BASE_BUILD)/global_place.def
BASE_FINAL_DEF := $(BASE_BUILD)/final.def

.PHONY: routing-predict routing-compare

$(ROUTING_FACTORS): $(BASE_GLOBAL_PLACE_DEF) $(BASE_FINAL_DEF) scripts/routing_model.py
	mkdir -p $(BUILD)
	python3 scripts/routing_model.py calibrate --placed $(BASE_GLOBAL_PLACE_DEF) --routed $(BASE_FINAL_DEF) \
	  --factors $@ > $(BUILD)/routing_calibration.txt

routing-predict: $(ROUTING_FACTORS) $(GLOBAL_PLACE_DEF)
	python3 scripts/routing_model.py predict --placed $(GLOBAL_PLACE_DEF) --factors $(ROUTING_FACTORS) \
	  | tee $(BUILD)/routing_prediction.txt

routing-compare: $(ROUTING_FACTORS) $(GLOBAL_PLACE_DEF) $(FINAL_DEF)
	python3 scripts/routing_model.py compare --placed $(GLOBAL_PLACE_DEF) --factors $(ROUTING_FACTORS) \
	  --guide $(RESULTS)/route.guide --routed $(FINAL_DEF) | tee $(BUILD)/routing_comparison.txt

# Endpoints by timing class of a stage of the flow, wires estimated from
# placement (doc/plan.rst, Column revision; runs/column_trials.rst)
STAGE_CLASSES_DB ?= $(CTS_DB)
STAGE_CLASSES := $(BUILD)/stage_classes

.PHONY: stage-classes

stage-classes: $(STAGE_CLASSES_DB)
	mkdir -p $(STAGE_CLASSES)
	$(call run_script,flow/stage_classes.tcl,stage_classes,CLASS_ODB=$(abspath $(STAGE_CLASSES_DB)) \
	  CLASS_SDC=$(abspath $(FUNC_SDC)) CLASS_OUT=$(abspath $(STAGE_CLASSES))/classes.tsv \
	  CLASS_PATHS=$(abspath $(STAGE_CLASSES))/class_paths.rpt CLASS_MARGIN_NS=0.5 CLASS_HOLD_MARGIN_NS=0.1) \
	  > $(STAGE_CLASSES)/classes.log 2>&1
	grep -q '^timing_classes: wrote' $(STAGE_CLASSES)/classes.log
	cat $(STAGE_CLASSES)/classes.tsv

# Reference model's own tests
model-test:
	python3 -m pytest -q model/test_model.py

# What continuous integration runs: the model's tests, the bench with
# mutants and coverage, the unit proofs and their self-tests, the base
# through placement with equivalence and early sign-off, then the narrowed
# and column revisions through placement with their checks and early
# sign-off.
test: model-test bench unit-equivalence unit-equivalence-selftest overlap-test overlap-test-selftest ci-flow equivalence early check-layout-selftest check-layout check-spares-selftest
	$(MAKE) --no-print-directory REVISION=narrow ci-flow early check-layout check-spares
	$(MAKE) --no-print-directory REVISION=column ci-flow early check-layout check-spares check-spares-selftest

# Clock tree, routing, ECO and finishing
# These stages follow placement in the same flow folder. Each keeps its
# database and runs again only when a stamp of its inputs changes.
CTS_DB := $(RESULTS)/4_cts.odb
GLOBAL_ROUTE_DB := $(RESULTS)/5_1_grt.odb
ROUTE_DB := $(RESULTS)/5_route.odb
ECO_DB := $(RESULTS)/6_1_fill.odb
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
ROUTE_CUTS := $(BUILD)/route_cuts.txt
CTS_SCRIPTS := flow/cts.tcl flow/clock_lead.tcl $(FUNC_SDC)
ROUTE_SCRIPTS := flow/global_route.tcl
DETAIL_ROUTE_SCRIPTS := flow/decap.tcl flow/decap_fill.tcl
ECO_SCRIPT := flow/eco.tcl
ECO_SCRIPTS := $(ECO_SCRIPT) flow/extract.tcl flow/decap.tcl flow/clock_lead.tcl
FLOORPLAN_SCRIPTS += flow/well_keepout.tcl

.PHONY: cts grt route eco gds final signoff revision-signoff

# Clock tree, SRAM clock lead and timing repair against the built tree
$(STAMPS)/cts: FORCE | $(PLACE_DB)
	$(call stamp,cts,$(STAMPS)/place $(FLOW_CONFIG) $(CTS_SCRIPTS),)

$(CTS_DB): $(STAMPS)/cts
	cp $(PLACE_DB) $(RESULTS)/3_place.odb
	$(call run_flow,do-4_1_cts do-4_cts)

cts: $(CTS_DB)

# Global routing, with the demand across each SRAM column
$(STAMPS)/grt: FORCE | $(CTS_DB)
	$(call stamp,grt,$(STAMPS)/cts $(ROUTE_SCRIPTS),)

# The column's cuts run across the block, the others' across each SRAM column
ROUTE_CUTS_COMMAND = $(if $(filter column,$(REVISION)),python3 scripts/routing_model.py cuts --placed $(PLACE_DEF) \
  --guide $(RESULTS)/route.guide,python3 scripts/route_cuts.py --def $(PLACE_DEF) --guide $(RESULTS)/route.guide)

$(GLOBAL_ROUTE_DB): $(STAMPS)/grt | $(PLACE_DEF)
	$(call run_flow,do-5_1_grt)
	$(ROUTE_CUTS_COMMAND) > $(ROUTE_CUTS)

grt: $(GLOBAL_ROUTE_DB)

# Detailed routing, antenna repair, decoupling and filler cells
$(STAMPS)/route: FORCE | $(GLOBAL_ROUTE_DB)
	$(call stamp,route,$(STAMPS)/grt $(DETAIL_ROUTE_SCRIPTS),)

$(ROUTE_DB): $(STAMPS)/route
	$(call run_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

route: $(ROUTE_DB)

# Timing ECO on extracted wires
$(STAMPS)/eco: FORCE | $(ROUTE_DB)
	$(call stamp,eco,$(STAMPS)/route $(ECO_SCRIPTS) tools/tools.mk,)

$(ECO_DB): $(STAMPS)/eco
	$(call run_script,$(ECO_SCRIPT),6_0_eco)

eco: $(ECO_DB)

# Final database, DEF and GDS
# Release 1.3 lays out every layer again from the RTL. Releases 1.1 and 1.2
# build from their own commits (c1141d0; 984d6b4, whose metal change
# eco/cr1.patch applies to release 1.1's layouts).
FINAL_RESULTS := $(RESULTS)

$(FINAL_DEF): $(ECO_DB)
	$(call run_flow,do-6_report)
	cp $(RESULTS)/6_final.def $@

$(FINAL_GDS): $(FINAL_DEF)
	$(call run_flow,do-gds)
	cp $(RESULTS)/6_final.gds $@

gds: $(FINAL_GDS)

# Pin lists
# pins/NAME.csv holds every signal pin of a revision: name, direction, edge,
# layer and centre. Release 2.0's lists are generated by scripts/pin_table.py
# from its routed layouts (make pin-lists after make final of each revision),
# and the layout check of every later build compares its final DEF with them.
PIN_LIST := pins/$(REVISION_NAME).csv
PIN_RELEASE := 2.0

.PHONY: pin-lists pin-check pin-check-selftest

pin-lists:
	mkdir -p pins
	for name in $(DESIGN) $(DESIGN)_narrow $(DESIGN)_column; do \
	  test -f build/$$name/final.def || { echo "pin-lists: route $$name first"; exit 1; }; \
	  python3 scripts/pin_table.py --def build/$$name/final.def --out pins/$$name.csv \
	    --comment "generated by scripts/pin_table.py (make pin-lists) from the routed $$name of release $(PIN_RELEASE) (final DEF sha256 $$(sha256sum build/$$name/final.def | cut -c1-16)...); do not edit" \
	    || exit 1; \
	done

pin-check: $(FINAL_DEF)
	python3 scripts/pin_table.py --def $(FINAL_DEF) --compare $(PIN_LIST)

pin-check-selftest: $(FINAL_DEF)
	python3 scripts/pin_table.py --def $(FINAL_DEF) --compare $(PIN_LIST) --self-test

# The flow's own reading of the final layout's timing, extracted as sign-off
# extracts it, and its comparison with sign-off's (runs/correlation.rst)
FLOW_TIMING_DIR := $(BUILD)/flow_timing
FLOW_TIMING := $(FLOW_TIMING_DIR)/slow_setup.txt
SIGNOFF_BUILD := build/signoff/$(SIGNOFF_NAME)
CORRELATION := $(BUILD)/correlation.rst

.PHONY: flow-timing correlation fit-rc

$(FLOW_TIMING): $(FINAL_DEF) flow/flow_timing.tcl flow/extract.tcl
	$(call run_script,flow/flow_timing.tcl,6_flow_timing,FLOW_TIMING_DIR=$(abspath $(FLOW_TIMING_DIR)))

flow-timing: $(FLOW_TIMING)

# After sign-off of the revision
correlation: $(FLOW_TIMING)
	python3 scripts/correlation.py --flow $(FLOW_TIMING_DIR) --signoff $(SIGNOFF_BUILD)/timing \
	  --output $(CORRELATION)

# Fit the wire estimates again to the routed base and its sign-off extraction;
# flow/set_rc.tcl is committed, so this runs only by hand
fit-rc:
	python3 scripts/fit_rc.py --def $(BASE_BUILD)/final.def \
	  --spef build/signoff/$(DESIGN)/parasitics/typ_1p20V_25C.spef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --platform $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  --output flow/set_rc.tcl --report $(BASE_BUILD)/fit_rc.txt

final: $(FINAL_DEF) $(FINAL_GDS)

# Whole sign-off, then the project's own checks on the final layout
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures.
ifeq ($(filter mk/checks.mk,$(MAKEFILE_LIST)),)
include mk/checks.mk
endif

# The base is built first, since the others read its netlist, chain order
# and routed DEF. Each revision's layout, sign-off and own checks then go
# side by side, each with its own log, printed when all have ended.
SIGNOFF_REVISIONS := base narrow column

signoff:
	$(MAKE) --no-print-directory REVISION=base final global-place
	$(call side_by_side,revision-signoff,signoff)

# Run a target for every revision at once: $(1) target, $(2) log name
define side_by_side
	mkdir -p build/logs
	status=0; jobs=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision $(1) > build/logs/$(2)_$$revision.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  echo "==== $$revision"; cat build/logs/$(2)_$$revision.log; \
	done; \
	exit $$status
endef

# One revision's sign-off and own checks
revision-signoff: $(FINAL_DEF) $(FINAL_GDS) $(GLOBAL_PLACE_DEF) $(REFERENCE_DEF) $(FLOW_TIMING)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	python3 scripts/check_spares.py --def $(FINAL_DEF) --regions $(SPARE_REGIONS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(call layout_check,$(FINAL_DEF),2,$(REFERENCE_DEF)) || status=1; \
	python3 scripts/pin_table.py --def $(FINAL_DEF) --compare $(PIN_LIST) || status=1; \
	exit $$status

# Floorplan picture of the revision's final layout, committed as
# runs/layout_base.svg, runs/layout_narrow.svg and runs/layout_column.svg
LAYOUT_RELEASE := 2.1
REVISION_TITLE := $(if $(filter base,$(REVISION)),base revision,$(if $(filter narrow,$(REVISION)),narrowed revision,column revision))

picture: $(FINAL_DEF)
	python3 scripts/floorplan_picture.py --def $(FINAL_DEF) --out runs/layout_$(REVISION).svg \
	  --title "segmenter, $(REVISION_TITLE) (routed, release $(LAYOUT_RELEASE))"

# Hand-off views of every routed revision, each into its build folder's
# views/ (mk/views.mk). They read sign-off's extraction, so each revision's
# sign-off must have run first.
.PHONY: views

views:
	status=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory REVISION=$$revision revision-views || status=1; \
	done; \
	exit $$status

include mk/views.mk

# The flow's own power estimate of a stage, on the workload's activity
# (doc/plan.rst, Power; runs/power_recovery.rst): the stage's layout and
# netlist, the workload run on that netlist (scripts/power_activity.py) and
# OpenROAD's power report at the typical corner (flow/power_estimate.tcl).
POWER_STAGE ?= cts
POWER_STAGE_DB = $(RESULTS)/$(if $(filter cts,$(POWER_STAGE)),4_cts,$(if $(filter place,$(POWER_STAGE)),3_6_place_repair_timing,$(POWER_STAGE))).odb
POWER_DIR := $(BUILD)/power_$(POWER_STAGE)
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_LEF_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(m).lef)
POWER_LIB_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)

.PHONY: power-estimate

power-estimate: $(POWER_STAGE_DB)
	mkdir -p $(POWER_DIR)
	$(call export_layout,$(POWER_STAGE_DB),$(POWER_DIR)/stage.def,$(POWER_DIR)/stage.v)
	python3 scripts/power_activity.py --netlist $(POWER_DIR)/stage.v --work $(POWER_DIR)/activity \
	  --saif $(POWER_DIR)/workload.saif
	POWER_DEF=$(abspath $(POWER_DIR))/stage.def POWER_LEFS="$(POWER_LEF_FILES)" \
	  POWER_SAIF=$(abspath $(POWER_DIR))/workload.saif POWER_OUT=$(abspath $(POWER_DIR)) \
	  POWER_SDC=$(abspath $(FUNC_SDC)) POWER_LIBS="$(POWER_LIB_FILES)" POWER_RC=$(abspath flow/set_rc.tcl) \
	  openroad -no_init -exit flow/power_estimate.tcl > $(POWER_DIR)/estimate.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/estimate.log; exit 1)
	grep -q '^power_estimate: wrote' $(POWER_DIR)/estimate.log
	python3 scripts/power_breakdown.py --instances $(POWER_DIR)/instances.tsv --def $(POWER_DIR)/stage.def \
	  --report $(POWER_DIR)/power.rpt > $(POWER_DIR)/breakdown.txt
	cat $(POWER_DIR)/breakdown.txt

# Units proved equal, register by register from reset, to an earlier
# release's RTL:
# - the record output, whose release 1.4 change keeps every register, against
#   release 1.3 (commit a56aade; doc/plan.rst, Speed grade, release 1.4); its
#   self-test inverts one select of the new unit and must fail;
# - the texture unit, whose release 2.0 change drops a square bit that is
#   always 0, against release 1.6's RTL (commit 88b32ae; doc/plan.rst,
#   Second spin).
RELEASE_1_3 := a56aade
RELEASE_1_6 := 88b32ae

.PHONY: unit-equivalence unit-equivalence-selftest

unit-equivalence:
	tools/unit_equivalence.sh record_output $(RELEASE_1_3) build/unit_equivalence/record_output
	tools/unit_equivalence.sh texture_energy $(RELEASE_1_6) build/unit_equivalence/texture_energy

unit-equivalence-selftest:
	status=0; tools/unit_equivalence.sh record_output $(RELEASE_1_3) build/unit_equivalence/selftest --bad || status=$$?; \
	echo "self-test exit $$status, 1 passes"; test $$status -eq 1

# Closing passes queued behind frames cut early, under record back-pressure
# (doc/plan.rst, Second spin); the self-test runs release 2.0's RTL (commit
# b2428c8) with release 1.6's labeler, which lets a pass overlap a tile slot,
# and must fail
RELEASE_2_0 := b2428c8
.PHONY: overlap-test overlap-test-selftest

overlap-test:
	OVERLAP_BUILD=build/overlap tests/overlap/run.sh rtl

overlap-test-selftest:
	rm -rf build/overlap_bad && mkdir -p build/overlap_bad/rtl
	git archive $(RELEASE_2_0) rtl | tar -x -C build/overlap_bad
	git show $(RELEASE_1_6):rtl/region_labeler.sv > build/overlap_bad/rtl/region_labeler.sv
	status=0; OVERLAP_BUILD=build/overlap_bad tests/overlap/run.sh build/overlap_bad/rtl || status=$$?; \
	echo "self-test exit $$status, 1 passes"; test $$status -eq 1

# Record port against release 1.2's record output (doc/plan.rst, CR1), bounded
.PHONY: record-bit0 record-bit0-selftest

record-bit0:
	scripts/record_bit0_proof.sh build/formal/record_bit0 bmc

record-bit0-selftest:
	scripts/record_bit0_proof.sh build/formal/record_bit0_bad --bad bmc

# The functional ECO of routed revisions, for a late change of function
include mk/eco_function.mk
