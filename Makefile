# Segmenter build
#
# Each stage keeps its database under build/segmenter and runs again only when
# the content of its inputs changes: every stage has a stamp that lists the
# hashes of its inputs and is rewritten only when they differ.

DESIGN := segmenter
NUM_CORES ?= 4
FLOW_VARIANT ?= base
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Sources and constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SCAN_OUTPUTS := scan_out
UNIT_MODULES ?= pixel_input line_buffer_site horizontal_lags texture_energy accumulator classifier \
  region_labeler record_output apb_registers core_settings

# Results of each stage
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
UNIT_REPORT := $(BUILD)/synth_units.txt
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
GLOBAL_PLACE_DB := $(RESULTS)/3_3_place_gp.odb
PLACE_DB := $(RESULTS)/3_6_place_repair_timing.odb
GLOBAL_PLACE_DEF := $(BUILD)/global_place.def
PLACE_DEF := $(BUILD)/placed.def
EARLY_DEF ?= $(PLACE_DEF)
EQUIVALENCE_NETLIST ?= $(GLOBAL_PLACE_DEF:.def=.v)

# Stage inputs
FLOW_CONFIG := flow/config.mk
FLOORPLAN_SCRIPTS := flow/tracks.tcl flow/scan_replace.tcl flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl
CHECK_SCRIPT := flow/check_placed.tcl

# Outline parameters: flow/config.mk holds the defaults, the command line may change them
flow_default = $(shell sed -n 's/^export $(1) ?= *//p' $(FLOW_CONFIG))
CORE_WIDTH ?= $(call flow_default,CORE_WIDTH)
CORE_HEIGHT ?= $(call flow_default,CORE_HEIGHT)
CHANNEL_C_WIDTH ?= $(call flow_default,CHANNEL_C_WIDTH)
EAST_PIN_OFFSET ?= $(call flow_default,EAST_PIN_OFFSET)
FLOW_SETTINGS = $(NUM_CORES) $(FLOW_VARIANT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CHANNEL_C_WIDTH) $(EAST_PIN_OFFSET)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: views picture model-test all synth floorplan global-place place ci-flow equivalence early bench test check-layout check-layout-selftest FORCE

all: place

# Write a stamp of input hashes: $(1) stage, $(2) files, $(3) settings
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $@.new
	@echo '$(strip $(3))' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,synth,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk tools/unit_report.py,$(UNIT_MODULES))

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(call synthesize,$(SYNTH_DIR),)
	$(call synthesize,$(BUILD)/synth_units,$(UNIT_MODULES))
	python3 tools/unit_report.py $(BUILD)/synth_units/units.v $(BUILD)/synth_units/unit_usage.txt \
	  $(SYNTH_DIR)/cell_usage.txt $(UNIT_REPORT)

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
$(STAMPS)/global-place: FORCE | $(FLOORPLAN_DB)
	$(call stamp,global-place,$(STAMPS)/floorplan $(PLACE_SCRIPTS),)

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
# The placed design is checked with 3 points of tolerance on utilization,
# because the clock tree and hold repair still add about 2 points; the final
# layout is held to 2 points in the signoff target.
check-layout: $(EARLY_DEF)
	python3 scripts/check_layout.py --def $(EARLY_DEF) --utilization 52 --tolerance 3 \
	  $(if $(strip $(CHANNEL_C_WIDTH)),--channel-c $(CHANNEL_C_WIDTH)) \
	  --setting MIN_ROUTING_LAYER=Metal2 --setting MAX_ROUTING_LAYER=Metal5

check-layout-selftest:
	python3 scripts/check_layout.py --self-test

# Reference model's own tests
model-test:
	python3 -m pytest -q model/test_model.py

# What continuous integration runs
test: model-test bench ci-flow equivalence early check-layout-selftest check-layout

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
ECO_SCRIPT := flow/eco.tcl
FLOORPLAN_SCRIPTS += flow/well_keepout.tcl

.PHONY: cts grt route eco gds final signoff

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

$(GLOBAL_ROUTE_DB): $(STAMPS)/grt | $(PLACE_DEF)
	$(call run_flow,do-5_1_grt)
	python3 scripts/route_cuts.py --def $(PLACE_DEF) --guide $(RESULTS)/route.guide > $(ROUTE_CUTS)

grt: $(GLOBAL_ROUTE_DB)

# Detailed routing, antenna repair and filler cells
$(ROUTE_DB): $(GLOBAL_ROUTE_DB)
	$(call run_flow,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

route: $(ROUTE_DB)

# Timing ECO on extracted wires
$(ECO_DB): $(ROUTE_DB) $(ECO_SCRIPT) flow/clock_lead.tcl
	$(call run_script,$(ECO_SCRIPT),6_0_eco)

eco: $(ECO_DB)

# Final database, DEF and GDS
$(FINAL_DEF): $(ECO_DB)
	$(call run_flow,do-6_report)
	cp $(RESULTS)/6_final.def $@

$(FINAL_GDS): $(FINAL_DEF)
	$(call run_flow,do-gds)
	cp $(RESULTS)/6_final.gds $@

gds: $(FINAL_GDS)

final: $(FINAL_DEF) $(FINAL_GDS)

# Whole sign-off, then the project's own checks on the final layout
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# figures.
ifeq ($(filter mk/checks.mk,$(MAKEFILE_LIST)),)
include mk/checks.mk
endif

signoff: $(FINAL_DEF) $(FINAL_GDS) $(GLOBAL_PLACE_DEF)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	python3 scripts/check_layout.py --def $(FINAL_DEF) --utilization 52 --tolerance 2 \
	  $(if $(strip $(CHANNEL_C_WIDTH)),--channel-c $(CHANNEL_C_WIDTH)) \
	  --setting MIN_ROUTING_LAYER=Metal2 --setting MAX_ROUTING_LAYER=Metal5 || status=1; \
	exit $$status

# Layout picture of the final database, committed as runs/layout.png
picture: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=runs/layout.png PICTURE_SCALE=4.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl

# Hand-off views: GDS, DEF, LEF, Liberty per corner, netlist, SPEF and SDC
# The timing models and SPEF come from sign-off's extraction, so run them after
# the signoff target.
VIEWS := $(BUILD)/views
SIGNOFF_PARASITICS := build/signoff/$(DESIGN)/parasitics

views: $(FINAL_DEF) $(FINAL_GDS)
	mkdir -p $(VIEWS)
	VIEW_CORNER=slow VIEW_CELL_CORNER=slow_1p08V_125C VIEW_SRAM_CORNER=slow_1p08V_125C VIEW_DEF=$(FINAL_DEF) \
	  VIEW_SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef VIEW_DIR=$(VIEWS) \
	  openroad -no_init -exit flow/views.tcl > $(VIEWS)/slow.log 2>&1 || (tail -5 $(VIEWS)/slow.log; exit 1)
	VIEW_CORNER=fast VIEW_CELL_CORNER=fast_1p32V_m40C VIEW_SRAM_CORNER=fast_1p32V_m55C VIEW_DEF=$(FINAL_DEF) \
	  VIEW_SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef VIEW_DIR=$(VIEWS) \
	  openroad -no_init -exit flow/views.tcl > $(VIEWS)/fast.log 2>&1 || (tail -5 $(VIEWS)/fast.log; exit 1)
	cp $(FINAL_DEF) $(FINAL_GDS) $(RESULTS)/6_final.v $(VIEWS)/
	cp $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef $(VIEWS)/
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
	ls $(VIEWS)
