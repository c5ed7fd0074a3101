# Reset and scan checks
#
# The top-level Makefile can include this file after its own variables, so
# that each check first builds its netlist. Run alone (make -f mk/checks.mk
# TARGET), it checks the netlists as they stand and fails on a missing one.

CHECK_OUT ?= $(or $(BUILD),build/segmenter)
XCHECK_NETLIST ?= $(or $(SYNTH_NETLIST),build/segmenter/synth/segmenter.v)
XCHECK_PREREQUISITE ?= $(SYNTH_NETLIST)
XCHECK_BENCH ?= tb/reset_xcheck_tb.sv
SCAN_NETLIST ?= $(or $(GLOBAL_PLACE_DEF:.def=.v),build/segmenter/global_place.v)
SCAN_PREREQUISITE ?= $(GLOBAL_PLACE_DEF)
SCAN_CHAINS ?= $(or $(FLOW_WORK),build/segmenter/flow)/reports/ihp-sg13g2/segmenter/$(or $(FLOW_VARIANT),base)/scan_chains.txt

.PHONY: checks checks-selftest xcheck xcheck-rtl xcheck-netlist xcheck-selftest scan-shift scan-shift-selftest

# Four-state reset check
xcheck-rtl:
	XCHECK_BUILD=$(CHECK_OUT)/checks/xcheck tools/xcheck.sh rtl

xcheck-netlist: $(XCHECK_PREREQUISITE)
	XCHECK_BUILD=$(CHECK_OUT)/checks/xcheck XCHECK_BENCH=$(XCHECK_BENCH) tools/xcheck.sh netlist $(XCHECK_NETLIST)

xcheck: xcheck-rtl xcheck-netlist

xcheck-selftest:
	XCHECK_BUILD=$(CHECK_OUT)/checks/xcheck tools/xcheck.sh selftest

# Scan shift through every chain
scan-shift: $(SCAN_PREREQUISITE)
	python3 scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECK_OUT)/checks/scan_shift

scan-shift-selftest: $(SCAN_PREREQUISITE)
	python3 scripts/scan_shift_check.py --selftest --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECK_OUT)/checks/scan_shift

# Scan shift on the routed netlist, where hold buffers and ECO sizing sit on
# the shift paths
SCAN_FINAL_NETLIST ?= $(or $(RESULTS),build/segmenter/flow/results/ihp-sg13g2/segmenter/base)/6_final.v
SCAN_FINAL_PREREQUISITE ?= $(FINAL_DEF)

.PHONY: scan-shift-final

scan-shift-final: $(SCAN_FINAL_PREREQUISITE)
	python3 scripts/scan_shift_check.py --netlist $(SCAN_FINAL_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECK_OUT)/checks/scan_shift_final

# The checks of a routed revision and their self-tests
checks: xcheck scan-shift scan-shift-final clock-check

checks-selftest: xcheck-selftest scan-shift-selftest clock-check-selftest

# Clock insertion, skew, SRAM clock lead and SRAM hold on the routed design
CLOCK_DEF ?= $(or $(FINAL_DEF),build/segmenter/final.def)
CLOCK_PARASITICS ?= build/signoff/$(or $(SIGNOFF_NAME),segmenter)/parasitics
CLOCK_BAD_DEF ?= $(or $(PLACE_DEF),build/segmenter/placed.def)

.PHONY: clock-check clock-check-selftest

clock-check:
	CLOCK_CORNER=slow CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_PARASITICS)/slow_1p08V_125C.spef \
	  openroad -no_init -exit scripts/clock_check.tcl 2>&1 | grep '^clock_check' > $(CHECK_OUT)/clock_check_slow.txt; \
	  status=$$?; cat $(CHECK_OUT)/clock_check_slow.txt; grep -q '^clock_check: PASS' $(CHECK_OUT)/clock_check_slow.txt
	CLOCK_CORNER=fast CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_PARASITICS)/fast_1p32V_m40C.spef \
	  openroad -no_init -exit scripts/clock_check.tcl 2>&1 | grep '^clock_check' > $(CHECK_OUT)/clock_check_fast.txt; \
	  cat $(CHECK_OUT)/clock_check_fast.txt; grep -q '^clock_check: PASS' $(CHECK_OUT)/clock_check_fast.txt

# The placed design has no clock tree, so no SRAM clock leads: the check must fail there
clock-check-selftest:
	CLOCK_CORNER=slow CLOCK_DEF=$(CLOCK_BAD_DEF) CLOCK_SPEF=none \
	  openroad -no_init -exit scripts/clock_check.tcl 2>&1 | grep '^clock_check' > $(CHECK_OUT)/clock_check_bad.txt; \
	  cat $(CHECK_OUT)/clock_check_bad.txt; grep -q 'lead .* FAIL (outside' $(CHECK_OUT)/clock_check_bad.txt
