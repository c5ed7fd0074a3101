# CR2 tile window as a functional ECO of release 1.5's routed revisions
#
# The top-level Makefile includes this file after its own variables. rtl/,
# tb/ and the layout scripts stay as release 1.5 has them; eco/cr2.patch
# holds CR2's RTL, model, vector and bench changes and is applied to a copy
# in build/cr2/src. The copy is synthesized once, and each revision's routed
# database takes the changed cones (scripts/eco_cones.py, flow/eco_function.tcl)
# in build/REVISION_cr2 (doc/plan.rst, Change requests, CR2).

CR2_PATCH := eco/cr2.patch
CR2_ROOT := build/cr2
CR2_SRC := $(CR2_ROOT)/src
CR2_DESIGN := $(CR2_ROOT)/design.json
CR2_STAMPS := $(CR2_ROOT)/stamps
CR2_SYNTH_DIR := $(CR2_ROOT)/synth
CR2_NETLIST := $(CR2_SYNTH_DIR)/$(DESIGN).v
CR2_COPIED := $(sort $(RTL_FILES) design.json $(wildcard tb/*.sv tb/*.sh tb/*.txt tb/*.rst tb/cell_models/*.v) \
  $(wildcard model/*.py model/*.rst) $(wildcard tests/cases/*.py tests/cases/*.rst tests/cases/vectors/*))

# Release 1.5's final DEFs, which the ECO starts from
RELEASE_1_5_HASHES := eco/release_1_5.sha256

# One revision's ECO
CR2_NAME := $(REVISION_NAME)_cr2
CR2_BUILD := build/$(CR2_NAME)
CR2_FLOW := $(CR2_BUILD)/flow
CR2_RESULTS := $(CR2_FLOW)/results/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
CR2_REPORTS := $(CR2_FLOW)/reports/ihp-sg13g2/$(DESIGN)/$(FLOW_VARIANT)
CR2_PATCH_DIR := $(CR2_BUILD)/patch
CR2_DB := $(CR2_RESULTS)/6_1_fill.odb
CR2_FINAL_DEF := $(CR2_BUILD)/final.def
CR2_FINAL_GDS := $(CR2_BUILD)/final.gds
CR2_CHAINS := $(CR2_REPORTS)/scan_chains.txt
CR2_START_CHAINS := $(REPORTS)/scan_chains.txt
CR2_SCRIPTS := flow/eco_function.tcl flow/extract.tcl flow/decap.tcl scripts/eco_cones.py scripts/eco_netlist.py
CR2_SETUP_MARGIN ?= 0.15
CR2_HOLD_MARGIN ?= 0.02
CR2_ROUNDS ?= 3
CR2_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(KIT_SRAM)/lef/$(m).lef)
CR2_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: cr2-source cr2-synth cr2-eco cr2-final cr2-start-check

# Copy, patch and describe the changed design
$(CR2_STAMPS)/source: FORCE
	@mkdir -p $(CR2_STAMPS)
	@new=$@.$$$$.new; sha256sum $(CR2_PATCH) $(CR2_COPIED) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "cr2 source: inputs changed"; fi

$(CR2_DESIGN): $(CR2_STAMPS)/source
	rm -rf $(CR2_SRC)
	mkdir -p $(CR2_SRC)
	tar cf - $(CR2_COPIED) | tar xf - -C $(CR2_SRC)
	patch -s -p1 -d $(CR2_SRC) < $(CR2_PATCH)
	python3 scripts/cr2_design.py --source $(CR2_SRC) --out $@

cr2-source: $(CR2_DESIGN)

# Synthesis of the changed copy
CR2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CR2_DESIGN)"))["files"]))')

$(CR2_STAMPS)/synth: FORCE | $(CR2_DESIGN)
	@mkdir -p $(CR2_STAMPS)
	$(call stamp,cr2 synth,$(CR2_DESIGN) $(CR2_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,)

$(CR2_NETLIST): RTL_FILES = $(CR2_RTL_FILES)
$(CR2_NETLIST): $(CR2_STAMPS)/synth
	$(call synthesize,$(CR2_SYNTH_DIR),)

cr2-synth: $(CR2_NETLIST)

# The start must be release 1.5's routed revision, byte for byte
cr2-start-check: $(FINAL_DEF)
	@grep -q " $(FINAL_DEF)$$" $(RELEASE_1_5_HASHES) || (echo "cr2: $(FINAL_DEF) is not in $(RELEASE_1_5_HASHES)"; exit 1)
	grep " $(FINAL_DEF)$$" $(RELEASE_1_5_HASHES) | sha256sum -c -

# The ECO of one revision
$(CR2_BUILD)/cr2_stamps/eco: FORCE | $(FINAL_DEF) $(CR2_NETLIST)
	@mkdir -p $(CR2_BUILD)/cr2_stamps
	$(call stamp,cr2 eco,$(FINAL_DEF) $(CR2_NETLIST) $(CR2_SCRIPTS) $(FLOW_CONFIG) tools/tools.mk,$(CR2_SETUP_MARGIN) $(CR2_HOLD_MARGIN) $(CR2_ROUNDS))

$(CR2_DB): $(CR2_BUILD)/cr2_stamps/eco
	$(MAKE) --no-print-directory cr2-start-check
	mkdir -p $(CR2_RESULTS) $(CR2_REPORTS) $(CR2_PATCH_DIR)
	cp $(RESULTS)/6_final.odb $(CR2_RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_1_fill.sdc $(CR2_RESULTS)/6_0_start.sdc
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(CR2_NETLIST) --routed $(RESULTS)/6_final.v \
	  --lef $(CR2_LEFS) --liberty $(CR2_LIBERTY) --macros $(SRAM_MACROS) --sat "$(SAT_SOLVER)" --inserted-ports $(SCAN_OUTPUTS) \
	  --out $(CR2_PATCH_DIR) --prefix eco_cr2
	$(call run_script_at,$(CR2_FLOW),flow/eco_function.tcl,6_0_function,ECO_PATCH=$(abspath $(CR2_PATCH_DIR))/patch.tcl \
	  ECO_CHAINS=$(abspath $(CR2_START_CHAINS)) ECO_CHAINS_OUT=$(abspath $(CR2_CHAINS)) \
	  ECO_REPORT=$(abspath $(CR2_BUILD))/eco_function.txt ECO_REMOVED=$(abspath $(CR2_BUILD))/removed.tsv \
	  ECO_SETUP_MARGIN=$(CR2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(CR2_HOLD_MARGIN) ECO_ROUNDS=$(CR2_ROUNDS))

cr2-eco: $(CR2_DB)

$(CR2_FINAL_DEF): $(CR2_DB)
	$(call run_flow_at,$(CR2_FLOW),do-6_report)
	cp $(CR2_RESULTS)/6_final.def $@

$(CR2_FINAL_GDS): $(CR2_FINAL_DEF)
	$(call run_flow_at,$(CR2_FLOW),do-gds)
	cp $(CR2_RESULTS)/6_final.gds $@

cr2-final: $(CR2_FINAL_DEF) $(CR2_FINAL_GDS)

# Sign-off of one revision's ECO and the project's own checks on it
CR2_CONFIG := signoff/$(CR2_NAME).toml
CR2_FROZEN := signoff/$(CR2_NAME).frozen.toml
CR2_SIGNOFF_BUILD := build/signoff/$(CR2_NAME)
CR2_FLOW_TIMING_DIR := $(CR2_BUILD)/flow_timing
CR2_FLOW_TIMING := $(CR2_FLOW_TIMING_DIR)/slow_setup.txt
CR2_CHECKS := $(MAKE) --no-print-directory -f mk/checks.mk CHECK_OUT=$(CR2_BUILD) SIGNOFF_NAME=$(CR2_NAME)

.PHONY: cr2-frozen-table cr2-frozen-check cr2-correlation cr2-checks cr2-revision-signoff cr2-views

# The frozen table names what the ECO removed (scripts/cr2_frozen.py)
cr2-frozen-table: $(CR2_DB)
	python3 scripts/cr2_frozen.py --removed $(CR2_BUILD)/removed.tsv --start $(FINAL_DEF) --out $(CR2_FROZEN)

cr2-frozen-check: $(CR2_DB)
	python3 scripts/cr2_frozen.py --removed $(CR2_BUILD)/removed.tsv --start $(FINAL_DEF) --out $(CR2_FROZEN) --check

$(CR2_FLOW_TIMING): $(CR2_FINAL_DEF) flow/flow_timing.tcl flow/extract.tcl
	$(call run_script_at,$(CR2_FLOW),flow/flow_timing.tcl,6_flow_timing,FLOW_TIMING_DIR=$(abspath $(CR2_FLOW_TIMING_DIR)))

cr2-correlation: $(CR2_FLOW_TIMING)
	python3 scripts/correlation.py --flow $(CR2_FLOW_TIMING_DIR) --signoff $(CR2_SIGNOFF_BUILD)/timing \
	  --output $(CR2_BUILD)/correlation.rst

cr2-checks: $(CR2_FINAL_DEF)
	status=0; \
	$(CR2_CHECKS) xcheck-netlist XCHECK_NETLIST=$(CR2_RESULTS)/6_final.v XCHECK_PREREQUISITE= \
	  XCHECK_BENCH=$(CR2_SRC)/tb/reset_xcheck_tb.sv || status=1; \
	$(CR2_CHECKS) scan-shift-final SCAN_FINAL_NETLIST=$(CR2_RESULTS)/6_final.v SCAN_CHAINS=$(CR2_CHAINS) \
	  SCAN_FINAL_PREREQUISITE= || status=1; \
	$(CR2_CHECKS) clock-check CLOCK_DEF=$(CR2_FINAL_DEF) CLOCK_PARASITICS=$(CR2_SIGNOFF_BUILD)/parasitics || status=1; \
	python3 scripts/check_spares.py --def $(CR2_FINAL_DEF) --regions $(SPARE_REGIONS) || status=1; \
	$(call layout_check,$(CR2_FINAL_DEF),2,$(REFERENCE_DEF)) || status=1; \
	python3 scripts/pin_table.py --def $(CR2_FINAL_DEF) --compare $(PIN_LIST) || status=1; \
	exit $$status

cr2-revision-signoff: $(CR2_FINAL_DEF) $(CR2_FINAL_GDS) $(CR2_FLOW_TIMING)
	status=0; \
	$(MAKE) --no-print-directory cr2-frozen-check || status=1; \
	signoff run $(CR2_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory cr2-correlation || status=1; \
	$(MAKE) --no-print-directory cr2-checks || status=1; \
	exit $$status

# Checks of the changed copy in every landing: the model's tests, the bench
# with mutants and coverage in the CR2 configuration, and the classifier
# proved equal to release 1.5's with the reset window, with a self-test that
# holds D at 1 and must fail
RELEASE_1_5 := 5a0dd40
CR2_BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: cr2-model-test cr2-bench cr2-unit-equivalence cr2-unit-equivalence-selftest cr2-test

cr2-model-test: $(CR2_DESIGN)
	cd $(CR2_SRC) && python3 -m pytest -q model/test_model.py

cr2-bench: $(CR2_DESIGN)
	signoff run signoff/$(DESIGN)_cr2.toml --only $(CR2_BENCH_CHECKS) --out $(CR2_ROOT)/signoff_bench -j $(NUM_CORES)

cr2-unit-equivalence: $(CR2_DESIGN)
	tools/unit_equivalence.sh classifier $(RELEASE_1_5) build/unit_equivalence/cr2_classifier --new-root $(CR2_SRC) \
	  --tie window_slope=0 --tie window_offset=0

cr2-unit-equivalence-selftest: $(CR2_DESIGN)
	status=0; tools/unit_equivalence.sh classifier $(RELEASE_1_5) build/unit_equivalence/cr2_classifier_bad \
	  --new-root $(CR2_SRC) --tie window_slope=0 --tie window_offset=1 || status=$$?; \
	echo "self-test exit $$status, 1 passes"; test $$status -eq 1

cr2-test: cr2-model-test cr2-bench cr2-unit-equivalence cr2-unit-equivalence-selftest

# Hand-off views of one revision's ECO'd layout, from its sign-off's extraction
cr2-views:
	$(MAKE) --no-print-directory -f mk/views.mk revision-views BUILD=$(CR2_BUILD) RESULTS=$(CR2_RESULTS) \
	  FINAL_DEF=$(CR2_FINAL_DEF) FINAL_GDS=$(CR2_FINAL_GDS) SIGNOFF_NAME=$(CR2_NAME)
