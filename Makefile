# ==========================================================================
# Makefile  -  pwb flow stages, sign-off runs and CI
# ==========================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL        := /usr/bin/env bash
.SHELLFLAGS  := -euo pipefail -c

FLOW_DIR     = build/flow
RESULTS      = $(FLOW_DIR)/results/asap7/pwb/base
STAMPS       = $(FLOW_DIR)/stamps
COMMA        = ,
APPROVED     = $(FLOW_DIR)/approved

# Memory weights in GB of the steps that start through scripts/slot.py (see
# make signoff): a routing or eco stage, any other flow stage, a judge with
# its own checks, and a set of views
SLOT_CAP   ?= 46
SLOT        = python3 $(CURDIR)/scripts/slot.py --ledger $(CURDIR)/build/slots --cap $(SLOT_CAP)
SLOT_ROUTE  = 20
SLOT_LIGHT  = 4
SLOT_JUDGE  = 14
SLOT_VIEWS  = 6

# The platform sets its own DONT_USE_CELLS after the design's config, so the
# list goes on the command line. DFFHQx4 has no scan twin, and SLVT cells
# are kept to the clock tree, which places them by name. The flow's steps
# run one after another (-j1) even where make runs stages of two variants
# side by side, because its do- targets do not depend on each other.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       PWB_RTL=$(CURDIR)/$(RTL_SNAPSHOT) \
       DONT_USE_CELLS="$$(tr "\n" " " < $(CURDIR)/$(APPROVED)/dont_use.txt)DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL"

# ==========================================================================
# Stage inputs
# ==========================================================================

SYNTH_INPUTS     = $(RTL_SNAPSHOT)/*.sv constraints/pwb_func.sdc $(APPROVED)/dont_use.txt \
                   $(sort $(wildcard flow/synth/*.tcl))
FLOORPLAN_INPUTS = flow/dont_use.tcl flow/scan_insert.tcl $(sort $(wildcard flow/floorplan/*.tcl))
PLACE_INPUTS     = flow/derates.tcl flow/layer_rc.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/place_checks.tcl
CTS_INPUTS       = flow/derates.tcl flow/cts_pre.tcl flow/cts_gates.tcl flow/cts_tree.tcl flow/cts_post.tcl
ROUTE_INPUTS     = flow/derates.tcl $(sort $(wildcard flow/route_*.tcl))
FINAL_INPUTS     = flow/derates.tcl $(sort $(wildcard flow/final_*.tcl))
ECO_INPUTS       = flow/derates.tcl flow/layer_rc.tcl flow/eco_timing.tcl flow/eco_v1_landings.tcl $(sort $(wildcard flow/final_*.tcl))

# A stage runs again when the content of its inputs, the settings (not the
# comments) in its own sections of flow/config.mk, or the stage before it
# has changed. ORFS alone would
# compare dates, which a fresh checkout resets.
# $(1) stage, $(2) stage before, $(3) inputs, $(4) sed range of config.mk,
# $(5) ORFS targets, and for another flow variant $(6) its ORFS command and
# $(7) its config file, whose same range counts too, and $(8) the stage's
# memory weight in GB for scripts/slot.py (SLOT_LIGHT when empty)
define run_stage
hash=$$( { cat $(STAMPS)/$(2).sha 2>/dev/null || true; sha256sum $(3); for config in flow/config.mk $(7); do sed -n '$(4)' $$config | grep -v -e '^ *#' -e '^ *$$' || true; done; } | sha256sum | cut -d' ' -f1 ); \
if [ "$$hash" = "$$(cat $(STAMPS)/$(1).sha 2>/dev/null || true)" ]; then \
  echo "$(1): inputs unchanged since the last run"; \
else \
  rm -f $(STAMPS)/$(1).sha; \
  $(SLOT) --weight $(or $(8),$(SLOT_LIGHT)) --label $(1) -- $(or $(6),$(ORFS)) $(5); \
  mkdir -p $(STAMPS); \
  echo "$$hash" > $(STAMPS)/$(1).sha; \
fi
endef

# ==========================================================================
# Approved cells
# ==========================================================================

.PHONY: approved
approved: $(APPROVED)/dont_use.txt

$(APPROVED)/dont_use.txt: scripts/approved_cells.py
	python3 scripts/approved_cells.py derive --out $(APPROVED)

include mk/checks.mk
include mk/views.mk
include mk/eco1.mk
include mk/g900.mk
include mk/compact.mk

# ==========================================================================
# RTL snapshot
# ==========================================================================

# The flow reads the RTL of one commit, so that its figures belong to that
# commit while the working tree is being edited
RTL_COMMIT   ?= HEAD
RTL_SNAPSHOT  = $(FLOW_DIR)/rtl

.PHONY: rtl-snapshot
rtl-snapshot:
	rm -rf $(RTL_SNAPSHOT)
	mkdir -p $(RTL_SNAPSHOT)
	git archive $(RTL_COMMIT) rtl | tar -x -C $(RTL_SNAPSHOT) --strip-components=1
	git rev-parse $(RTL_COMMIT) > $(RTL_SNAPSHOT)/COMMIT

# ==========================================================================
# Flow stages
# ==========================================================================

.PHONY: synth floorplan place
synth: approved rtl-snapshot
	@$(call run_stage,synth,none,$(SYNTH_INPUTS),1$(COMMA)/^# Floorplan$$/p,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	python3 flow/floorplan/outline.py
	@$(call run_stage,floorplan,synth,$(FLOORPLAN_INPUTS),/^# Floorplan$$/$(COMMA)/^# Placement$$/p,do-floorplan)

place: floorplan
	@$(call run_stage,place,floorplan,$(PLACE_INPUTS),/^# Placement$$/$(COMMA)/^# Clock tree$$/p,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

.PHONY: cts grt route final
cts: place
	@$(call run_stage,cts,place,$(CTS_INPUTS),/^# Clock tree$$/$(COMMA)/^# Routing and reports$$/p,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts)

# Global routing and its repair are a stage of their own, so that a stopped
# detailed route starts again from the saved global route
grt: cts
	@$(call run_stage,grt,cts,$(ROUTE_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,do-5_1_grt)

# Detailed routing's thread count, here and in the eco stage, pinned: its
# memory grows with threads (41 GB at 8 threads in the eco stage before)
ROUTE_CORES = 10

route: grt
	@$(call run_stage,route,grt,$(ROUTE_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,,$(SLOT_ROUTE))

final: route
	@$(call run_stage,final,route,$(FINAL_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,do-finish do-gds)

# Timing repair on the routed database, written as the flow variant eco,
# whose final report, database and GDS are the ones signed off. Margins
# are in ps. The setup margin covers the estimate of the nets that the
# repair changes, which are routed again after it.
ECO_RESULTS = $(FLOW_DIR)/results/asap7/pwb/eco
ECO_ARGS    = FLOW_VARIANT=eco PWB_ECO_SOURCE=$(CURDIR)/$(RESULTS) \
              PWB_ECO_SETUP_MARGIN=15 PWB_ECO_HOLD_MARGIN=10 SKIP_REPORT_METRICS=1 \
              RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco \
              NUM_CORES=$(ROUTE_CORES)

.PHONY: eco
eco: final
	@$(call run_stage,eco,final,$(ECO_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,$(ECO_ARGS) run do-6_report do-gds,,,$(SLOT_ROUTE))

# ==========================================================================
# Sign-off
# ==========================================================================

SIGNOFF = signoff run signoff/pwb.toml -j 4

.PHONY: bench early floorplan-check signoff
bench:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/bench

early:
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

FLOORPLAN_WORK ?= build/floorplan

floorplan-check:
	FLOORPLAN_WORK=$(FLOORPLAN_WORK) python3 scripts/check_floorplan.py $(FLOORPLAN_ARGS)

# FLOORPLAN_SELFTEST_ARGS gives another level's design, flow file and
# utilization. Without it the self-test runs on the placement of 1.0.1.
floorplan-check-selftest:
	FLOORPLAN_WORK=$(FLOORPLAN_WORK) python3 scripts/check_floorplan.py --self-test $(FLOORPLAN_SELFTEST_ARGS)

# The project's own checks and their self-tests all run, one after another,
# while the signoff command runs beside them, whatever fails; the target
# fails if anything did.
# VARIANT judges the results of another flow variant without rebuilding,
# SIGNOFF_CONFIG names its configuration and SIGNOFF_FLAGS adds to the
# command (--record, --release).
VARIANT        ?= eco
SIGNOFF_CONFIG ?= signoff/pwb.toml
SIGNOFF_FLAGS  ?=
OWN_CHECKS      = floorplan-check check-xprop check-scan check-clock-tree check-slvt check-approved check-via-landings \
                  floorplan-check-selftest checks-selftest

# Release 1.1, the ECO database: the same checks on its netlist, with the
# floorplan check on the routed database (its outline and rows are those of
# 1.0), four-state reset on the patched RTL, and the except list of its
# configuration held to the ECO stage's reports
OWN_CHECKS_ECO1 = $(OWN_CHECKS) eco1-frozen-check eco1-frozen-selftest
ECO1_CHECK_ARGS = SIGNOFF_CONFIG=signoff/pwb_eco1.toml VARIANT=eco1 OWN_CHECKS="$(OWN_CHECKS_ECO1)" \
                  XPROP_RTL=$(ECO1_SOURCES)/rtl \
                  FLOORPLAN_ARGS="--placed $(ECO1_RESULTS)/6_final.odb --floorplan $(RESULTS)/2_floorplan.odb"

.PHONY: signoff signoff-run signoff-1.0 signoff-1.1 floorplan-check-selftest
# Four levels on 15 cores and 47 GB. A detailed route or an eco stage peaks
# at 17 to 20 GB and a judge at about 13 GB. make signoff runs three lanes
# side by side: the chain of 1.0.1 and 1.1, the grade's chain and the
# derivative's chain, each followed by its judges (the judge of 1.0.1 starts
# as soon as its eco stage ends, beside the 1.1 stages). Every flow stage and
# judge starts through scripts/slot.py, which holds the sum of their memory
# weights under SLOT_CAP: two routing stages (20 GB each) and a light stage
# (4 GB), a routing stage and two light stages beside a judge (14 GB), or
# three judges. The ledger's log (build/slots/log) gives the schedule.
# make rebuild-check follows the lanes. SIGNOFF_VIEWS=yes adds each level's
# views after its judge, and for the derivative the release run
# (release-1.3) beside its views.
# A lane stops at its first failed chain step (-S), since a judge would
# otherwise read the results of an earlier build. A failed judge or lane
# leaves the others running (-k), and the target fails at the end.
SIGNOFF_VIEWS ?= no
signoff_views = $(if $(filter yes,$(SIGNOFF_VIEWS)),$(SLOT) --weight $(SLOT_VIEWS) --label $(1) -- $(MAKE) --no-print-directory $(1),true)
SIGNOFF_LANES = signoff-lane-1.0 signoff-lane-1.2 signoff-lane-1.3

.PHONY: $(SIGNOFF_LANES) release-1.3
signoff:
	@mkdir -p build/slots; echo "$$(date '+%Y-%m-%d %H:%M:%S') make signoff begins" >> build/slots/log
	$(MAKE) --no-print-directory approved
	status=0; $(MAKE) --no-print-directory -j 3 -k --output-sync=line $(SIGNOFF_LANES) || status=1; \
	  $(MAKE) --no-print-directory rebuild-check || status=1; \
	  echo "$$(date '+%Y-%m-%d %H:%M:%S') make signoff ends, status $$status" >> build/slots/log; exit $$status

signoff-lane-1.0:
	$(MAKE) --no-print-directory -S eco
	status=0; \
	  { $(SLOT) --weight $(SLOT_JUDGE) --label judge-1.0 -- $(MAKE) --no-print-directory signoff-1.0 && \
	    $(call signoff_views,views-1.0); } & first=$$!; \
	  { $(MAKE) --no-print-directory -S eco1 && \
	    $(SLOT) --weight $(SLOT_JUDGE) --label judge-1.1 -- $(MAKE) --no-print-directory signoff-1.1 && \
	    $(call signoff_views,views-eco1); } || status=1; \
	  wait $$first || status=1; exit $$status

signoff-lane-1.2:
	$(MAKE) --no-print-directory -S g900-fix
	$(SLOT) --weight $(SLOT_JUDGE) --label judge-1.2 -- $(MAKE) --no-print-directory signoff-1.2
	$(call signoff_views,views-g900)

signoff-lane-1.3:
	$(MAKE) --no-print-directory -S compact-fix
	$(SLOT) --weight $(SLOT_JUDGE) --label judge-1.3 -- $(MAKE) --no-print-directory signoff-1.3
	status=0; \
	  if [ "$(SIGNOFF_VIEWS)" = yes ]; then \
	    $(SLOT) --weight $(SLOT_JUDGE) --label release-1.3 -- $(MAKE) --no-print-directory release-1.3 & release=$$!; \
	    $(call signoff_views,views-compact) || status=1; \
	    wait $$release || status=1; \
	  fi; exit $$status

# Cases of the memory ledger with known outcomes
.PHONY: slot-selftest
slot-selftest:
	python3 scripts/slot.py --self-test

# The release run of the derivative, in a folder of its own
release-1.3: compact-sources
	signoff run signoff/pwb_compact.toml --release -j 4 -D variant=compactfix --out build/signoff/pwb_compact-release

# The result files of 1.0.1, 1.1 and 1.2 against those of the build of run
# signoff_cb599b8 (runs/release_files.txt), after the script's self-test:
# DEF, netlists, SPEF and GDS must have the same contents, stamps aside.
# OpenROAD's .odb files are compared and counted, and may differ, since
# their object ids follow the order of creation.
REBUILD_RECORD = runs/release_files.txt

.PHONY: rebuild-check rebuild-selftest
rebuild-selftest:
	@mkdir -p build/checks/rebuild
	python3 scripts/compare_builds.py selftest > build/checks/rebuild/selftest.txt
	tail -n 1 build/checks/rebuild/selftest.txt

rebuild-check: rebuild-selftest
	python3 scripts/compare_builds.py check $(FLOW_DIR)/results/asap7/pwb $(REBUILD_RECORD) | tee build/checks/rebuild/check.txt; \
	  exit $${PIPESTATUS[0]}

signoff-1.0:
	$(MAKE) --no-print-directory signoff-run

signoff-1.1: eco1-sources
	$(MAKE) --no-print-directory signoff-run $(ECO1_CHECK_ARGS) SIGNOFF_FLAGS="$(or $(SIGNOFF_ECO1_FLAGS),$(SIGNOFF_FLAGS))"

SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_WORK = build/checks/$(VARIANT)

signoff-run:
	@mkdir -p $(SIGNOFF_WORK); : > $(SIGNOFF_WORK)/summary.txt; failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 -D variant=$(VARIANT) $(SIGNOFF_FLAGS) > $(SIGNOFF_WORK)/signoff.log 2>&1 & signoff_job=$$!; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check CHECKS_RESULTS=build/flow/results/asap7/pwb/$(VARIANT) \
	       CHECKS_WORK=$(SIGNOFF_WORK) FLOORPLAN_WORK=$(SIGNOFF_WORK)/floorplan; then \
	    echo "PASS  $$check" >> $(SIGNOFF_WORK)/summary.txt; \
	  else \
	    echo "FAIL  $$check" >> $(SIGNOFF_WORK)/summary.txt; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "=== signoff"; \
	if wait $$signoff_job; then \
	  echo "PASS  signoff, exit 0 (verdict in build/signoff/$(SIGNOFF_NAME)/report.json)" >> $(SIGNOFF_WORK)/summary.txt; \
	else \
	  echo "FAIL  signoff, exit 1 or 2 (verdict in build/signoff/$(SIGNOFF_NAME)/report.json)" >> $(SIGNOFF_WORK)/summary.txt; \
	  failed=$$((failed + 1)); \
	fi; \
	tail -n 40 $(SIGNOFF_WORK)/signoff.log; \
	cat $(SIGNOFF_WORK)/summary.txt; \
	[ $$failed -eq 0 ]

# ==========================================================================
# Timing triage
# ==========================================================================

TIMING_DB ?= $(RESULTS)/3_3_place_gp.odb
TIMING    = build/flow/timing

.PHONY: timing
timing:
	mkdir -p $(TIMING)
	for mode in func shift; do \
	  TIMING_MODE=$$mode TIMING_DB=$(TIMING_DB) TIMING_OUT=$(TIMING) PWB_ROOT=$(CURDIR) \
	    openroad -no_init -no_splash -threads 4 -exit flow/timing_report.tcl > $(TIMING)/$$mode.log 2>&1; \
	done
	python3 flow/timing_triage.py $(TIMING) | tee $(TIMING)/triage.md

.PHONY: picture
picture:
	mkdir -p build/flow/images
	IMAGE_DB=$(TIMING_DB) IMAGE_BOXES=build/flow/images/boxes.csv \
	  openroad -no_init -no_splash -threads 4 -exit flow/layout_image.tcl > build/flow/images/log.txt 2>&1
	python3 flow/layout_picture.py build/flow/images/boxes.csv build/flow/images/layout.png

# ==========================================================================
# Models, outside CI
# ==========================================================================

.PHONY: model
model:
	$(MAKE) -C model

# ==========================================================================
# CI
# ==========================================================================

# Three lanes side by side, each step after the other within its lane: the
# function lane (the benches of 1.0 and of the 1.1 patch, with mutants and
# coverage, mutants drawn from the modules that the patch changes, and the
# four-state reset check), the layout lane (synthesis,
# floorplan and placement of 1.0, the early sign-off and the floorplan
# check), the grade lane (lock and design of the 900 MHz grade, the
# flush-start sweep of its bench at four periods with its self-test, its
# synthesis and the early sign-off of its synthesized netlist, then lock
# and design of the compact derivative, its synthesis and floorplan, the
# floorplan check on the floorplan database and the early sign-off of its
# synthesized netlist). The grade and the derivative
# are placed only in make signoff, so the derivative's scan chains and the
# floorplan check's self-test are judged there. A step that does not report
# PASS fails the target.
CI_STEPS_function = bench eco1-bench eco1-mutants check-model check-xprop-rtl check-xprop-selftest rebuild-selftest slot-selftest
CI_STEPS_layout   = place early floorplan-check
CI_STEPS_grade    = g900-design g900-bench-periods g900-bench-periods-selftest g900-early-synth \
                    compact-design compact-floorplan compact-floorplan-check-unplaced compact-early-synth
CI_LANES          = function layout grade

# The lanes are pattern targets, which make would not search if they were
# declared phony; no file of their names is ever made
.PHONY: ci
ci:
	@mkdir -p build/ci; rm -f $(foreach lane,$(CI_LANES),build/ci/$(lane).txt); \
	$(MAKE) --no-print-directory approved; \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=recurse $(addprefix ci-lane-,$(CI_LANES)) || true; \
	expected=$(words $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))); \
	cat $(foreach lane,$(CI_LANES),build/ci/$(lane).txt) 2>/dev/null || true; \
	passed=$$(cat $(foreach lane,$(CI_LANES),build/ci/$(lane).txt) 2>/dev/null | grep -c '^PASS' || true); \
	echo "$$passed of $$expected steps passed"; \
	[ "$$passed" -eq "$$expected" ]

ci-lane-%:
	@: > build/ci/$*.txt; \
	for step in $(CI_STEPS_$*); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS  $$step ($$(( $$(date +%s) - start )) s)" >> build/ci/$*.txt; \
	  else \
	    echo "FAIL  $$step ($$(( $$(date +%s) - start )) s)" >> build/ci/$*.txt; \
	    echo "=== $$step failed"; \
	  fi; \
	done
