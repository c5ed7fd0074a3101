# Segmenter: OpenROAD-flow-scripts settings, by stage

export DESIGN_NAME = segmenter
export DESIGN_NICKNAME = segmenter
export PLATFORM = ihp-sg13g2

# Project and kit
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
SRAM_HOME := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Synthesis
# The netlist comes from the project's own synthesis (SYNTH_NETLIST_FILES,
# set by the Makefile), so the flow's synthesis is never run.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SDC_SCAN_EN_FREE = 1

# Wire estimates
# Placement, clock tree and global route estimate wires with per-layer
# resistance and capacitance fitted, per corner, to the extraction of the
# routed base (flow/set_rc.tcl, written by scripts/fit_rc.py).
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# Libraries and corners
# Timing repair sees the slow and the fast corner together, SRAMs included.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/gds/$(m).gds)

# Floorplan
# The outline follows the plan's floorplan, and channel C takes what the core
# width leaves. The narrowed revision changes only CORE_WIDTH; the core sits
# three rows and 21 x-tracks in.
export CORE_WIDTH ?= 1657.92
export CORE_HEIGHT ?= 1640.52
export EAST_PIN_OFFSET ?=
export CHANNEL_C_WIDTH ?=
export WEST_STRIP_WIDTH ?= 202.56
export CHANNEL_A_WIDTH ?= 80.16
export CHANNEL_B_WIDTH ?= 80.16
export EAST_STRIP_WIDTH ?= 20.76
# The column revision stands its line buffers in four columns two high, as
# the base's columns 1 to 4, and the accumulators and record table in a tier
# above them (doc/plan.rst, Column revision). The other arrangements, channel
# widths and Metal2 reserves stay settable for their trials
# (runs/column_trials.rst).
export LAYOUT_REVISION ?= base
export COLUMN_ARRANGEMENT ?= columns_flip
export COLUMN_CHANNEL_AB ?= 80.16
export COLUMN_SOUTH_BAND ?= 0
export COLUMN_METAL2_ADJUSTMENT ?= 0.45
export COLUMN_METAL4_ADJUSTMENT ?= 0.15
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 20.16" | bc) $(shell echo "$(CORE_HEIGHT) + 22.68" | bc)
export CORE_AREA = 10.08 11.34 $(shell echo "$(CORE_WIDTH) + 10.08" | bc) $(shell echo "$(CORE_HEIGHT) + 11.34" | bc)
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_hook.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/well_keepout.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Spare cells
# Clusters of spare gates and a spare scan flop, inputs tied, outputs open,
# placed and fixed after the power grid and before global placement
# (doc/plan.rst, Spare cells).
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spares.tcl

# Placement
# Timing-driven global placement is off, because scan flops are swapped in
# before it. Chains are stitched by location after global placement, and
# each reset synchronizer's net is then built as a buffered tree
# (flow/global_place_hook.tcl). The column revision stitches the base's order
# before global placement instead (flow/pre_global_place_hook.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_global_place_hook.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hook.tcl
export SCAN_STITCH_BEFORE_PLACEMENT ?= 0
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY ?= 0.60
export HOLD_SLACK_MARGIN = 0.1
# Timing repair sizes, buffers and clones gates but keeps the netlist's
# logic: the narrowed revision must keep the base's logic gate for gate, which
# sign-off's frozen check holds it to. With SKIP_PIN_SWAP the router's repair
# also rebuilds no cones of logic (tools/README.rst); the flow's own scripts
# give its option to every repair_timing call.
export SKIP_PIN_SWAP = 1
export TNS_END_PERCENT = 100

# Clock tree
# IHP's fanout limit of 8 binds the tree too. The tree builder spends skew on
# timing unless it is bounded, and the port budgets count from the mean
# register arrival, so skew is held to 0.3 ns. CTS_ARGS replaces the cluster
# size, so it is given there. Port budgets follow the built tree, so timing
# repair waits for the constraints to be read again.
# Release 1.3 gives no buffer distance and leaves out sg13g2_buf_16: with a
# distance of 100 um and buffers up to size 16, the base's tree after clock
# gating had latencies of 2.20 to 2.55 ns and read 9.26 mW; without them
# 1.80 to 2.13 ns and 9.03 mW, at the same skew (runs/power_recovery.rst).
# The tree is built of buffers alone, so that every net of it carries the
# rising edge and each level can clock an SRAM early (flow/cts.tcl); with
# inverters, the narrowed revision's tree left no tap between 0.70 and 1.43 ns
# of lead for two SRAMs.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 \
  -buf_list "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CLOCK_TREE_SDC = $(PROJECT_ROOT)/constraints/func.sdc

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl

# Decoupling and filler cells
# The kit's decoupling cells fill the free rows before detailed routing, so
# that the router keeps Metal1 clear of their plates (flow/decap.tcl); filler
# cells take what is left after routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap_fill.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_PATTERN = sg13g2_decap_*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Extraction and ECO
# The ECO stage extracts as sign-off does: one extraction with the kit's
# rules, read at 1.12 times the capacitance at the slow corner and 0.88 times
# at the fast one (flow/extract.tcl). Its margins are guards on top of the
# constraints' uncertainties.
# The router's extraction gives 2.4 to 2.7% more capacitance in total than
# sign-off's on the same routed layout (short nets 12 to 13% more, long ones
# the same), so the scales are sign-off's over that ratio: on release 1.3's
# first routed layouts scripts/extract_scale.py gave 1.12 / 1.0265 and
# 1.12 / 1.0243 at the slow corner and 0.88 over the same ratios at the fast
# one; the scales are their means (runs/correlation.rst).
export EXTRACT_CAP_SCALES = slow 1.092 fast 0.858
export ECO_HOLD_MARGIN = 0.02
# The column's ECO repairs setup to 0.15 ns, so that its routed layout keeps
# the goal of 0.10 ns at sign-off: its first layout read 0.069 ns in the flow
# and 0.063 ns at sign-off, on an accumulator read through a long wire
# (runs/column_trials.rst).
export ECO_SETUP_MARGIN = $(if $(filter column,$(LAYOUT_REVISION)),0.15,0.05)
