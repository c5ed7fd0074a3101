# Reset and scan checks
#
# The top-level Makefile can include this file after its own variables, so
# that each check first builds its netlist. Run alone (make -f mk/checks.mk
# TARGET), it checks the netlists as they stand and fails on a missing one.

XCHECK_NETLIST ?= $(or $(SYNTH_NETLIST),build/segmenter/synth/segmenter.v)
XCHECK_PREREQUISITE ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(or $(GLOBAL_PLACE_DEF:.def=.v),build/segmenter/global_place.v)
SCAN_PREREQUISITE ?= $(GLOBAL_PLACE_DEF)
SCAN_CHAINS ?= $(or $(FLOW_WORK),build/segmenter/flow)/reports/ihp-sg13g2/segmenter/$(or $(FLOW_VARIANT),base)/scan_chains.txt

.PHONY: checks checks-selftest xcheck xcheck-rtl xcheck-netlist xcheck-selftest scan-shift scan-shift-selftest

# Four-state reset check
xcheck-rtl:
	tools/xcheck.sh rtl

xcheck-netlist: $(XCHECK_PREREQUISITE)
	tools/xcheck.sh netlist $(XCHECK_NETLIST)

xcheck: xcheck-rtl xcheck-netlist

xcheck-selftest:
	tools/xcheck.sh selftest

# Scan shift through every chain
scan-shift: $(SCAN_PREREQUISITE)
	python3 scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

scan-shift-selftest: $(SCAN_PREREQUISITE)
	python3 scripts/scan_shift_check.py --selftest --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# Both checks and their self-tests
checks: xcheck scan-shift

checks-selftest: xcheck-selftest scan-shift-selftest
