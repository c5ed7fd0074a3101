# Tool commands of the segmenter build
#
# The top-level Makefile includes this file. Everything that names a tool of
# this team, or holds its options, is here; the Makefile only calls the macros.

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
TOOL_THREADS ?= 4

# Hold repair of the ECO stage pads only the endpoints under its margin
export ECO_HOLD_ARGS := -hold_missed_only

# Extraction in the flow (flow/extract.tcl) prices every net exactly, as
# sign-off's extraction does, at any effort of the place-and-route tool
export EXTRACT_ARGS := -exact

# Synthesis inputs
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW := $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SYNTH_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
# Fewest register bits behind one inferred clock gate (tools/synth.tcl)
SYNTH_GATE_BITS ?= 8

# Synthesize the design: $(1) output folder, $(2) modules kept whole for the unit report (empty: flat)
define synthesize
	mkdir -p $(1)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_LIBS="$(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP="$(2)" SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SDC_CONTROLS_AS_INPUTS=1 \
	SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIS_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E '^(Warning|Note: \[FLOW-040\])' $(1)/synth.log || true
endef

# Run stages of OpenROAD-flow-scripts in the layout tool: $(1) the do- targets
define run_flow
	$(call run_flow_at,$(FLOW_WORK),$(1))
endef

# The same in another work folder: $(1) the folder, $(2) the do- targets
define run_flow_at
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(1)) FLOW_VARIANT=$(FLOW_VARIANT) OPENROAD_EXE=$(LAYOUT_EXE) \
	  NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) $(2)
endef

# Run a script of OpenROAD commands in the flow's settings: $(1) script, $(2) log name, $(3) more variables
define run_script
	$(call run_script_at,$(FLOW_WORK),$(1),$(2),$(3))
endef

# The same in another work folder: $(1) the folder, $(2) script, $(3) log name, $(4) more variables
define run_script_at
	$(call run_flow_at,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) $(4))
endef

# Write DEF and Verilog of a layout database: $(1) database, $(2) DEF, $(3) Verilog
define export_layout
	$(call run_script,tools/export_layout.tcl,export_$(notdir $(basename $(2))),LAYOUT_ODB=$(abspath $(1)) LAYOUT_DEF=$(abspath $(2)) LAYOUT_VERILOG=$(abspath $(3))) > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)
endef

# Check a layout database: $(1) database, $(2) script, $(3) log, $(4) 1 to check cell legality
define check_layout_db
	$(call run_script,$(2),check_$(notdir $(basename $(3))),CHECK_ODB=$(abspath $(1)) CHECK_SDC=$(abspath $(FUNC_SDC)) CHECK_LOG=$(abspath $(3)) CHECK_LEGAL=$(4)) > $(3) 2>&1; \
	  status=$$?; grep -E '^(CHECK|\[ERROR)' $(3); exit $$status
endef

# Prove a netlist equal to the RTL: $(1) netlist, $(2) work folder (no link in its path), $(3) synthesis hints,
# $(4) the exit status that passes (0, or 1 for the self-test), $(5) more options of drop_ports.py
define prove_equal
	rm -rf $(2) && mkdir -p $(2)/in
	python3 tools/drop_ports.py $(1) $(2)/in/netlist.v $(SCAN_OUTPUTS) $(5)
	$(SYNTHESIS_EXE) ref --top $(DESIGN) $(foreach l,$(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $(l)) \
	  $(foreach p,$(SCAN_OUTPUTS),--remove-port $(p)) --findings $(2)/in/findings.txt \
	  -o $(2)/in/reference.v $(abspath $(RTL_FILES)) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	cp -r $(3) $(2)/in/hints
	sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW),'$(l)'))|" \
	  -e 's|@THREADS@|$(TOOL_THREADS)|' tools/eqcheck.yml.in > $(2)/job.yml
	cd $(2) && $(EQUIVALENCE_EXE) --config job.yml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  echo "equivalence exit $$status, $(4) passes"; test $$status -eq $(4)
endef

space := $(subst ,, )
comma := ,

# Metal change: route the changed nets of a scratch layout in the
# place-and-route tool (flow/eco_cr1.tcl): $(1) scratch DEF, $(2) routed DEF
define cr1_route
	$(call run_script_at,$(CR1_WORK),flow/eco_cr1.tcl,6_0_cr1_route,ECO_SCRATCH_DEF=$(abspath $(1)) \
	  ECO_ROUTED_DEF=$(abspath $(2)) ECO_LAYERS=$(CR1_LAYERS))
endef

# Check the patched layout whole and write its database and netlist
# (tools/eco_check.tcl): $(1) DEF, $(2) output stem (STEM.odb, STEM.v, STEM.drc.rpt)
CR1_CHECK_SCRIPTS := tools/eco_check.tcl
define cr1_check
	$(call run_script_at,$(CR1_WORK),tools/eco_check.tcl,6_0_cr1_check,ECO_DEF=$(abspath $(1)) \
	  ECO_ODB_OUT=$(abspath $(2)).odb ECO_VERILOG_OUT=$(abspath $(2)).v ECO_DRC_REPORT=$(abspath $(2)).drc.rpt)
endef

# The solver that proves the functional ECO's cones equal (scripts/eco_cones.py):
# it reads a CNF file and writes a proof, and exits 10 with a solution or 20 with none
SAT_SOLVER := $(EQUIVALENCE_EXE) sat

# Setup repair of the functional ECO may rebuild the new cells' logic cones
# (flow/eco_function.tcl); every starting cell is held from repair
export ECO_FUNCTION_SETUP_ARGS := -remap
