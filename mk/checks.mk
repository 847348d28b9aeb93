# ==========================================================================
# checks.mk  -  project checks beside the signoff command
# ==========================================================================

CHECKS_RESULTS ?= build/flow/results/asap7/pwb/base
CHECKS_WORK    ?= build/checks
CHECKS_MACROS   = fakeregfile_128x64 fakeram7_256x34 fakeram_256x64

FINAL_NETLIST   = $(CHECKS_RESULTS)/6_final.v
FINAL_DATABASE  = $(CHECKS_RESULTS)/6_final.odb
FINAL_SPEF      = $(CHECKS_RESULTS)/6_final.spef
FINAL_GDS       = $(CHECKS_RESULTS)/6_final.gds
CTS_DATABASE    = $(CHECKS_RESULTS)/4_cts.odb
APPROVED_LIST   = build/flow/approved/approved.txt
XPROP_RTL      ?= rtl

.PHONY: checks checks-selftest
.PHONY: check-xprop check-xprop-rtl check-scan check-clock-tree check-clock-tree-cts check-slvt check-approved
.PHONY: check-via-landings check-via-landings-selftest
.PHONY: check-xprop-selftest check-scan-selftest check-clock-tree-selftest check-slvt-selftest check-approved-selftest

checks: check-xprop check-scan check-clock-tree check-slvt check-approved check-via-landings

checks-selftest: check-xprop-selftest check-scan-selftest check-clock-tree-selftest check-slvt-selftest \
                 check-approved-selftest check-via-landings-selftest

# ==========================================================================
# Four-state reset simulation
# ==========================================================================

check-xprop-rtl:
	python3 tests/xprop/run_xprop.py --rtl $(XPROP_RTL) --work $(CHECKS_WORK)/xprop/rtl

check-xprop: check-xprop-rtl
	python3 tests/xprop/run_xprop.py --netlist $(FINAL_NETLIST) --work $(CHECKS_WORK)/xprop/final

check-xprop-selftest:
	python3 tests/xprop/run_xprop.py --patch tests/xprop/intake_credit_reset.patch --expect-fail \
	  --work $(CHECKS_WORK)/xprop/selftest

# ==========================================================================
# Scan shift simulation
# ==========================================================================

check-scan:
	python3 tests/scan/run_scan.py $(FINAL_NETLIST) --work $(CHECKS_WORK)/scan/final

check-scan-selftest:
	python3 tests/scan/run_scan.py $(FINAL_NETLIST) --fault swapped-inputs --work $(CHECKS_WORK)/scan/swapped
	python3 tests/scan/run_scan.py $(FINAL_NETLIST) --fault shift-enable --work $(CHECKS_WORK)/scan/enable

# ==========================================================================
# Clock tree
# ==========================================================================

check-clock-tree:
	python3 scripts/check_clock_tree.py $(FINAL_DATABASE) --spef $(FINAL_SPEF) --work $(CHECKS_WORK)/clock_tree/final

# Estimate after the tree is built, from placement parasitics with the
# flow's fitted wire RC
check-clock-tree-cts:
	python3 scripts/check_clock_tree.py $(CTS_DATABASE) --rc flow/layer_rc.tcl --work $(CHECKS_WORK)/clock_tree/cts

check-clock-tree-selftest:
	python3 scripts/check_clock_tree.py $(FINAL_DATABASE) --spef $(FINAL_SPEF) --self-test \
	  --work $(CHECKS_WORK)/clock_tree/selftest

# ==========================================================================
# SLVT share
# ==========================================================================

check-slvt:
	python3 scripts/check_slvt.py $(FINAL_NETLIST)

# Every cell of the routed netlist turned SLVT must break the cap
check-slvt-selftest:
	mkdir -p $(CHECKS_WORK)/slvt
	test -f $(FINAL_NETLIST)
	sed -E 's/_ASAP7_75t_(L|R)\b/_ASAP7_75t_SL/g' $(FINAL_NETLIST) > $(CHECKS_WORK)/slvt/all_slvt.v
	if python3 scripts/check_slvt.py $(CHECKS_WORK)/slvt/all_slvt.v > $(CHECKS_WORK)/slvt/selftest.log; then \
	  cat $(CHECKS_WORK)/slvt/selftest.log; echo "check-slvt-selftest: fault NOT caught"; exit 1; fi
	grep '^FAIL: SLVT share' $(CHECKS_WORK)/slvt/selftest.log

# ==========================================================================
# Approved cell list
# ==========================================================================

# The database holds the fillers and taps that the written netlist leaves out
check-approved: approved
	python3 scripts/approved_cells.py check $(FINAL_DATABASE) --approved $(APPROVED_LIST) --allow $(CHECKS_MACROS)

# One buffer of the routed netlist becomes the fractional HB1xp67
check-approved-selftest: approved
	mkdir -p $(CHECKS_WORK)/approved
	test -f $(FINAL_NETLIST)
	sed -E '0,/\bBUFx2_ASAP7_75t_(SL|L|R)\b/s//HB1xp67_ASAP7_75t_\1/' $(FINAL_NETLIST) > $(CHECKS_WORK)/approved/fractional.v
	if python3 scripts/approved_cells.py check $(CHECKS_WORK)/approved/fractional.v --approved $(APPROVED_LIST) \
	     --allow $(CHECKS_MACROS) > $(CHECKS_WORK)/approved/selftest.log 2>&1; then \
	  cat $(CHECKS_WORK)/approved/selftest.log; echo "check-approved-selftest: fault NOT caught"; exit 1; fi
	grep 'not approved HB1xp67' $(CHECKS_WORK)/approved/selftest.log

# ==========================================================================
# V1 landings and wide wires over the whole die
# ==========================================================================

# The sign-off DRC deck runs on a sample of the die's windows, so the two
# patterns that it found there are counted over the whole GDS
PYTHON_EXE ?= python3

check-via-landings:
	mkdir -p $(CHECKS_WORK)/via_landings
	$(PYTHON_EXE) scripts/via_landing_census.py $(FINAL_GDS) --report $(CHECKS_WORK)/via_landings/census.txt

check-via-landings-selftest:
	$(PYTHON_EXE) scripts/via_landing_census.py $(FINAL_GDS) --self-test

# ==========================================================================
# Reference model
# ==========================================================================

# Both releases' models pass their own checks and write the cases run's
# files that the testbench reads
MODEL_WORK = $(CHECKS_WORK)/model

.PHONY: check-model
check-model: eco1-sources
	rm -rf $(MODEL_WORK)
	mkdir -p $(MODEL_WORK)/1.0 $(MODEL_WORK)/1.1
	python3 model/pwb_ref.py --check
	python3 $(ECO1_SOURCES)/model/pwb_ref.py --check
	python3 model/pwb_ref.py --cases $(MODEL_WORK)/1.0
	python3 $(ECO1_SOURCES)/model/pwb_ref.py --cases $(MODEL_WORK)/1.1
	diff -r tests/cases $(MODEL_WORK)/1.0
	diff -r tests/cases $(MODEL_WORK)/1.1
