# Functional ECO of a routed revision
#
# The stage for a late change of function that must keep a routed layout:
# the changed design is synthesized once, and each revision's routed
# database takes its changed cones with every other cell held
# (scripts/eco_cones.py, flow/eco_function.tcl). Release 1.6 last ran it, for
# change request CR2 on release 1.5's layouts (doc/plan.rst, Change
# requests, CR2; runs/eco_cr2.rst); release 2.0 folds CR2 into rtl/.
#
# The top-level Makefile includes this file after its own variables.
# ECO_DESIGN names the changed design's description, a design.json whose
# files are named from the project's root (for a patched copy in a folder,
# scripts/eco_design.py writes one). The ECO starts from the revision's own
# routed layout in build/REVISION_NAME and works in build/REVISION_NAME_eco.
# Its sign-off configuration, signoff/REVISION_NAME_eco.toml, includes the
# frozen table that make eco-frozen-table writes.

ECO_DESIGN ?=
ECO_ROOT := build/eco
ECO_STAMPS := $(ECO_ROOT)/stamps
ECO_SYNTH_DIR := $(ECO_ROOT)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

# One revision's ECO
ECO_NAME := $(REVISION_NAME)_eco
ECO_BUILD := build/$(ECO_NAME)
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
ECO_REPORTS := $(ECO_FLOW)/reports/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_FUNCTION_DB := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_DEF := $(ECO_BUILD)/final.def
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds
ECO_CHAINS := $(ECO_REPORTS)/scan_chains.txt
ECO_START_CHAINS := $(REPORTS)/scan_chains.txt
ECO_FUNCTION_SCRIPTS := flow/eco_function.tcl flow/extract.tcl flow/decap.tcl scripts/eco_cones.py scripts/eco_netlist.py
ECO_FUNCTION_SETUP_MARGIN ?= 0.15
ECO_FUNCTION_HOLD_MARGIN ?= 0.02
ECO_FUNCTION_ROUNDS ?= 3
ECO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(m).lef)
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-synth eco-function eco-final eco-frozen-table eco-frozen-check eco-correlation eco-checks \
  eco-revision-signoff eco-views

# Synthesis of the changed design
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_STAMPS)/synth: FORCE
	@test -n "$(ECO_DESIGN)" || (echo "eco: give ECO_DESIGN, the changed design's design.json"; exit 1)
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,eco synth,$(ECO_DESIGN) $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,)

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	$(call synthesize,$(ECO_SYNTH_DIR),)

eco-synth: $(ECO_NETLIST)

# The ECO of one revision, from its routed layout
$(ECO_BUILD)/eco_stamps/eco: FORCE | $(FINAL_DEF) $(ECO_NETLIST)
	@mkdir -p $(ECO_BUILD)/eco_stamps
	$(call stamp,eco function,$(FINAL_DEF) $(ECO_NETLIST) $(ECO_FUNCTION_SCRIPTS) $(FLOW_CONFIG) tools/tools.mk,$(ECO_FUNCTION_SETUP_MARGIN) $(ECO_FUNCTION_HOLD_MARGIN) $(ECO_FUNCTION_ROUNDS))

$(ECO_FUNCTION_DB): $(ECO_BUILD)/eco_stamps/eco
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_PATCH_DIR)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_start.sdc
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --routed $(RESULTS)/6_final.v \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --macros $(SRAM_MACROS) --sat "$(SAT_SOLVER)" --inserted-ports $(SCAN_OUTPUTS) \
	  --out $(ECO_PATCH_DIR) --prefix eco
	$(call run_script_at,$(ECO_FLOW),flow/eco_function.tcl,6_0_function,ECO_PATCH=$(abspath $(ECO_PATCH_DIR))/patch.tcl \
	  ECO_CHAINS=$(abspath $(ECO_START_CHAINS)) ECO_CHAINS_OUT=$(abspath $(ECO_CHAINS)) \
	  ECO_REPORT=$(abspath $(ECO_BUILD))/eco_function.txt ECO_REMOVED=$(abspath $(ECO_BUILD))/removed.tsv \
	  ECO_SETUP_MARGIN=$(ECO_FUNCTION_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_FUNCTION_HOLD_MARGIN) ECO_ROUNDS=$(ECO_FUNCTION_ROUNDS))

eco-function: $(ECO_FUNCTION_DB)

$(ECO_FINAL_DEF): $(ECO_FUNCTION_DB)
	$(call run_flow_at,$(ECO_FLOW),do-6_report)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	$(call run_flow_at,$(ECO_FLOW),do-gds)
	cp $(ECO_RESULTS)/6_final.gds $@

eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# Sign-off of one revision's ECO and the project's own checks on it
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_FROZEN := signoff/$(ECO_NAME).frozen.toml
ECO_SIGNOFF_BUILD := build/signoff/$(ECO_NAME)
ECO_FLOW_TIMING_DIR := $(ECO_BUILD)/flow_timing
ECO_FLOW_TIMING := $(ECO_FLOW_TIMING_DIR)/slow_setup.txt
ECO_CHECKS := $(MAKE) --no-print-directory -f mk/checks.mk CHECK_OUT=$(ECO_BUILD) SIGNOFF_NAME=$(ECO_NAME)
ECO_XCHECK_BENCH ?= tb/reset_xcheck_tb.sv

# The frozen table names what the ECO removed (scripts/eco_frozen.py)
eco-frozen-table: $(ECO_FUNCTION_DB)
	python3 scripts/eco_frozen.py --removed $(ECO_BUILD)/removed.tsv --start $(FINAL_DEF) --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_FUNCTION_DB)
	python3 scripts/eco_frozen.py --removed $(ECO_BUILD)/removed.tsv --start $(FINAL_DEF) --out $(ECO_FROZEN) --check

$(ECO_FLOW_TIMING): $(ECO_FINAL_DEF) flow/flow_timing.tcl flow/extract.tcl
	$(call run_script_at,$(ECO_FLOW),flow/flow_timing.tcl,6_flow_timing,FLOW_TIMING_DIR=$(abspath $(ECO_FLOW_TIMING_DIR)))

eco-correlation: $(ECO_FLOW_TIMING)
	python3 scripts/correlation.py --flow $(ECO_FLOW_TIMING_DIR) --signoff $(ECO_SIGNOFF_BUILD)/timing \
	  --output $(ECO_BUILD)/correlation.rst

# ECO_XCHECK_BENCH: the changed design's four-state reset bench
eco-checks: $(ECO_FINAL_DEF)
	status=0; \
	$(ECO_CHECKS) xcheck-netlist XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v XCHECK_PREREQUISITE= \
	  XCHECK_BENCH=$(ECO_XCHECK_BENCH) || status=1; \
	$(ECO_CHECKS) scan-shift-final SCAN_FINAL_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_CHAINS) \
	  SCAN_FINAL_PREREQUISITE= || status=1; \
	$(ECO_CHECKS) clock-check CLOCK_DEF=$(ECO_FINAL_DEF) CLOCK_PARASITICS=$(ECO_SIGNOFF_BUILD)/parasitics || status=1; \
	python3 scripts/check_spares.py --def $(ECO_FINAL_DEF) --regions $(SPARE_REGIONS) || status=1; \
	$(call layout_check,$(ECO_FINAL_DEF),2,$(REFERENCE_DEF)) || status=1; \
	python3 scripts/pin_table.py --def $(ECO_FINAL_DEF) --compare $(PIN_LIST) || status=1; \
	exit $$status

eco-revision-signoff: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FLOW_TIMING)
	status=0; \
	$(MAKE) --no-print-directory eco-frozen-check || status=1; \
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-correlation || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Hand-off views of one revision's ECO'd layout, from its sign-off's extraction
eco-views:
	$(MAKE) --no-print-directory -f mk/views.mk revision-views BUILD=$(ECO_BUILD) RESULTS=$(ECO_RESULTS) \
	  FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) SIGNOFF_NAME=$(ECO_NAME)
