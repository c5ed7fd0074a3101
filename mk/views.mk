# Hand-off views of one routed revision
#
# The top-level Makefile sets the revision's folders and calls revision-views
# once for each revision. Run alone (make -f mk/views.mk revision-views
# BUILD=... RESULTS=... FINAL_DEF=... FINAL_GDS=... SIGNOFF_NAME=...), it
# writes the views of the layout as it stands. Either way it builds no layout
# and fails on a missing one. The SPEF is sign-off's extraction, so the
# revision's sign-off must have run first.

BUILD ?= build/segmenter
RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/segmenter/base
FINAL_DEF ?= $(BUILD)/final.def
FINAL_GDS ?= $(BUILD)/final.gds
SIGNOFF_NAME ?= segmenter
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SIGNOFF_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
VIEWS = $(BUILD)/views
VIEW_WORK = $(VIEWS)/work
VIEW_NETLIST = $(or $(FINAL_RESULTS),$(RESULTS))/6_final.v
ifeq ($(strip $(BUILD)),)
$(error BUILD is empty)
endif

# Sessions run side by side, one thread each
VIEW_JOBS ?= 4
VIEW_THREADS ?= 1

# The model may differ from the flat layout by this much at any port
# The model's own approximations came to a few ps on the base. 20 ps is well
# inside the 50 ps hold uncertainty, and a model of the wrong corner or an
# output load counted twice (43 to 48 ps) exceeds it.
MODEL_TOLERANCE_PS ?= 20

# Corners by sign-off's names, and modes by their constraints
VIEW_CORNERS := slow typ fast
MODEL_CHECK_CORNERS := slow fast
VIEW_MODES := func shift
corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter typ,$(1)),typ_1p20V_25C,fast_1p32V_m40C))
corner_spef = $(SIGNOFF_PARASITICS)/$(call corner_name,$(1)).spef
corner_layout = VIEW_CORNER=$(1) VIEW_DEF=$(FINAL_DEF) VIEW_SPEF=$(call corner_spef,$(1))
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
stem_mode = $(word 1,$(subst _, ,$(1)))
stem_corner = $(word 2,$(subst _, ,$(1)))

VIEW_INPUTS = $(FINAL_DEF) $(FINAL_GDS) $(VIEW_NETLIST) $(foreach corner,$(VIEW_CORNERS),$(call corner_spef,$(corner)))
VIEW_SETTINGS = BUILD=$(BUILD) RESULTS=$(or $(FINAL_RESULTS),$(RESULTS)) FINAL_DEF=$(FINAL_DEF) FINAL_GDS=$(FINAL_GDS) \
  SIGNOFF_NAME=$(SIGNOFF_NAME) SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) FUNC_SDC=$(FUNC_SDC) \
  SHIFT_SDC=$(SHIFT_SDC) VIEW_THREADS=$(VIEW_THREADS) MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS)

VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/segmenter_$(mode)_$(corner).sdc))
SDC_CHECK_PAIRS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
SDC_CHECK_TABLES = $(foreach pair,$(SDC_CHECK_PAIRS),$(VIEW_WORK)/signoff_$(pair).tsv $(VIEW_WORK)/view_$(pair).tsv)
MODEL_CHECK_TABLES = $(foreach corner,$(MODEL_CHECK_CORNERS),$(VIEW_WORK)/flat_$(corner).tsv $(VIEW_WORK)/model_$(corner).tsv)
VIEW_FILES = $(VIEWS)/segmenter.gds $(VIEWS)/segmenter.def $(VIEWS)/segmenter.v $(VIEWS)/segmenter.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/segmenter_$(corner).lib $(VIEWS)/segmenter_$(corner).spef) \
  $(VIEW_SDCS) $(VIEWS)/segmenter_pins.csv $(SDC_CHECK_TABLES) $(MODEL_CHECK_TABLES)

# Run one openroad session: $(1) script, $(2) log, $(3) settings
define view_session
	@echo "views: $(notdir $(2:.log=))"
	@$(3) openroad -no_init -threads $(VIEW_THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

.DELETE_ON_ERROR:
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/model_$(corner).sdc $(VIEW_WORK)/check_$(corner).sdc \
  $(VIEW_WORK)/derates_$(corner).sdc)
.PHONY: revision-views view-files sdc-check model-check sdc-check-selftest model-check-selftest

# Every view of the revision, written afresh into an empty folder
revision-views:
	@missing=0; for file in $(VIEW_INPUTS); do \
	  if [ ! -r $$file ]; then echo "views: missing $$file (route the revision and run its sign-off first)"; missing=1; fi; \
	done; exit $$missing
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_WORK)
	$(MAKE) --no-print-directory -f mk/views.mk -j $(VIEW_JOBS) $(VIEW_SETTINGS) view-files
	$(MAKE) --no-print-directory -f mk/views.mk $(VIEW_SETTINGS) sdc-check model-check
	ls $(VIEWS)

view-files: $(VIEW_FILES)

# Layout and netlist as routed
$(VIEWS)/segmenter.gds:
	cp $(FINAL_GDS) $@

$(VIEWS)/segmenter.def:
	cp $(FINAL_DEF) $@

$(VIEWS)/segmenter.v:
	cp $(VIEW_NETLIST) $@

$(VIEWS)/segmenter_%.spef:
	cp $(call corner_spef,$*) $@

# Pin table
$(VIEWS)/segmenter_pins.csv:
	python3 scripts/pin_table.py --def $(FINAL_DEF) --out $@

# SDC of each mode and corner, with the clock references as numbers
# The same session records the port timing under sign-off's own reading of the
# constraints, which the written SDC must reproduce.
$(VIEWS)/segmenter_%.sdc $(VIEW_WORK)/signoff_%.tsv:
	$(call view_session,scripts/view_sdc.tcl,$(VIEW_WORK)/sdc_$*.log, \
	  $(call corner_layout,$(call stem_corner,$*)) VIEW_MODE=$(call stem_mode,$*) \
	  VIEW_SOURCE_SDC=$(call mode_sdc,$(call stem_mode,$*)) VIEW_OUT=$(VIEWS)/segmenter_$*.sdc \
	  VIEW_PORT_TIMING=$(VIEW_WORK)/signoff_$*.tsv)

$(VIEW_WORK)/view_%.tsv: $(VIEWS)/segmenter_%.sdc
	$(call view_session,scripts/view_timing.tcl,$(VIEW_WORK)/view_$*.log, \
	  $(call corner_layout,$(call stem_corner,$*)) VIEW_SDC=$< VIEW_PORT_TIMING=$@)

# Constraints of the timing model
# The model is written without the port drivers and loads. Its arcs would
# otherwise count the driver's delay, which the chip's top adds itself, and
# with the 10 fF load in its SDC the model's outputs came out 45 ps late at
# that load, which was counted twice. The model holds no derates, so its check
# leaves them out on both sides and reports their effect apart.
$(VIEW_WORK)/model_%.sdc: $(VIEWS)/segmenter_func_%.sdc
	grep -v -e '^set_driving_cell' -e '^set_load' -e '^set_timing_derate' $< > $@

$(VIEW_WORK)/check_%.sdc: $(VIEWS)/segmenter_func_%.sdc
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@

$(VIEW_WORK)/derates_%.sdc: $(VIEWS)/segmenter_func_%.sdc
	grep '^set_timing_derate' $< > $@

# Timing model of each corner, each in a session of its own
$(VIEWS)/segmenter_%.lib: $(VIEW_WORK)/model_%.sdc
	$(call view_session,flow/views.tcl,$(VIEW_WORK)/model_$*.log, \
	  $(call corner_layout,$*) VIEW_SDC=$< VIEW_DIR=$(VIEWS))

$(VIEWS)/segmenter.lef: $(VIEWS)/segmenter_slow.lib
	test -s $@

# Port timing of the flat layout, and of the model in a wrapper
$(VIEW_WORK)/flat_%.tsv: $(VIEW_WORK)/check_%.sdc $(VIEW_WORK)/derates_%.sdc
	$(call view_session,scripts/view_timing.tcl,$(VIEW_WORK)/flat_$*.log, \
	  $(call corner_layout,$*) VIEW_SDC=$< VIEW_PORT_TIMING=$@ \
	  VIEW_DERATE_SDC=$(VIEW_WORK)/derates_$*.sdc VIEW_PORT_TIMING_DERATED=$(VIEW_WORK)/ocv_flat_$*.tsv)

define model_session
	$(call view_session,scripts/model_timing.tcl,$(VIEW_WORK)/$(2).log, \
	  VIEW_LIB=$(1) VIEW_LEF=$(VIEWS)/segmenter.lef VIEW_NETLIST=$(VIEWS)/segmenter.v \
	  VIEW_SDC=$(VIEW_WORK)/check_$(3).sdc VIEW_DERATE_SDC=$(VIEW_WORK)/derates_$(3).sdc \
	  VIEW_WRAPPER=$(VIEW_WORK)/$(2).v VIEW_PORT_TIMING=$(VIEW_WORK)/$(4).tsv \
	  VIEW_PORT_TIMING_DERATED=$(VIEW_WORK)/ocv_$(4).tsv)
endef

$(VIEW_WORK)/model_%.tsv: $(VIEWS)/segmenter_%.lib $(VIEWS)/segmenter.lef $(VIEWS)/segmenter.v \
  $(VIEW_WORK)/check_%.sdc $(VIEW_WORK)/derates_%.sdc
	$(call model_session,$<,wrapper_$*,$*,model_$*)

# Written SDC against sign-off's reading, at every port
sdc-check: $(SDC_CHECK_TABLES)
	python3 scripts/port_compare.py sdc --out $(VIEWS)/sdc_check.txt \
	  $(foreach pair,$(SDC_CHECK_PAIRS),--pair $(call stem_mode,$(pair)) $(call stem_corner,$(pair)) \
	  $(VIEW_WORK)/signoff_$(pair).tsv $(VIEW_WORK)/view_$(pair).tsv)

# Timing model against the flat layout at the ports
model-check: $(MODEL_CHECK_TABLES)
	python3 scripts/port_compare.py model --tolerance-ps $(MODEL_TOLERANCE_PS) --out $(VIEWS)/model_check.txt \
	  $(foreach corner,$(MODEL_CHECK_CORNERS),--corner $(corner) $(VIEW_WORK)/flat_$(corner).tsv \
	  $(VIEW_WORK)/model_$(corner).tsv $(VIEW_WORK)/ocv_flat_$(corner).tsv $(VIEW_WORK)/ocv_model_$(corner).tsv)

# The slow corner's SDC must fail against sign-off's reading at the fast corner
sdc-check-selftest: $(VIEWS)/segmenter_func_slow.sdc $(VIEW_WORK)/signoff_func_fast.tsv
	$(call view_session,scripts/view_timing.tcl,$(VIEW_WORK)/selftest_view.log, \
	  $(call corner_layout,fast) VIEW_SDC=$< VIEW_PORT_TIMING=$(VIEW_WORK)/selftest_view.tsv)
	python3 scripts/port_compare.py sdc --out $(VIEW_WORK)/sdc_check_selftest.txt \
	  --pair func fast $(VIEW_WORK)/signoff_func_fast.tsv $(VIEW_WORK)/selftest_view.tsv || true
	grep -q 'largest slack difference .* FAIL' $(VIEW_WORK)/sdc_check_selftest.txt

# The typical corner's model must fail against the slow layout
model-check-selftest: $(VIEWS)/segmenter_typ.lib $(VIEW_WORK)/flat_slow.tsv $(VIEWS)/segmenter.lef \
  $(VIEWS)/segmenter.v $(VIEW_WORK)/check_slow.sdc $(VIEW_WORK)/derates_slow.sdc
	$(call model_session,$<,selftest_wrapper,slow,selftest_model)
	python3 scripts/port_compare.py model --tolerance-ps $(MODEL_TOLERANCE_PS) \
	  --out $(VIEW_WORK)/model_check_selftest.txt --corner slow $(VIEW_WORK)/flat_slow.tsv \
	  $(VIEW_WORK)/selftest_model.tsv $(VIEW_WORK)/ocv_flat_slow.tsv $(VIEW_WORK)/ocv_selftest_model.tsv || true
	grep -q '^model_check: FAIL ([0-9]* rows beyond' $(VIEW_WORK)/model_check_selftest.txt
