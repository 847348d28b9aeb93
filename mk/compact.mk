# ==========================================================================
# compact.mk  -  release 1.3, the compact derivative
# ==========================================================================

# The derivative is the function of release 1.1 (the patches of eco/eco1
# on a copy of rtl, tb, model and tests) in a source folder of its own,
# which no 1.1 or 1.2 target writes. The bench is that of 1.1, at 1.176 ns.
COMPACT_SOURCES = build/compact/src
COMPACT_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

.PHONY: compact-sources
compact-sources:
	rm -rf $(COMPACT_SOURCES)
	mkdir -p $(COMPACT_SOURCES)
	cp -r rtl tb model tests $(COMPACT_SOURCES)/
	test -n "$(COMPACT_PATCHES)"
	for patch in $(COMPACT_PATCHES); do \
	  echo "compact: applying $$patch"; \
	  patch -d $(COMPACT_SOURCES) -p1 --forward --batch --no-backup-if-mismatch < $$patch; \
	done

# ==========================================================================
# Flow stages
# ==========================================================================

# The stages of 1.0.1 in the flow variant compact, with the derivative's
# outline, grid and placement density (flow/compact/config.mk). Cells and
# threshold voltages are those of 1.0.1: SLVT serves the clock tree only.
COMPACT_CONFIG  = flow/compact/config.mk
COMPACT_RESULTS = $(FLOW_DIR)/results/asap7/pwb/compact
COMPACT_ORFS    = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) PWB_ROOT=$(CURDIR) FLOW_VARIANT=compact \
                  PWB_RTL=$(CURDIR)/$(COMPACT_SOURCES)/rtl \
                  DONT_USE_CELLS="$$(tr "\n" " " < $(CURDIR)/$(APPROVED)/dont_use.txt)DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL"

COMPACT_SYNTH_INPUTS     = $(COMPACT_SOURCES)/rtl/*.sv constraints/pwb_func.sdc $(APPROVED)/dont_use.txt \
                           $(sort $(wildcard flow/synth/*.tcl))
COMPACT_FLOORPLAN_INPUTS = $(FLOORPLAN_INPUTS)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-eco
compact-synth: approved compact-sources
	@$(call run_stage,compact-synth,none,$(COMPACT_SYNTH_INPUTS),1$(COMMA)/^# Floorplan$$/p,do-yosys-canonicalize do-yosys do-1_synth,$(COMPACT_ORFS),$(COMPACT_CONFIG))

compact-floorplan: compact-synth
	python3 flow/floorplan/outline.py --netlist $(COMPACT_RESULTS)/1_2_yosys.v --config $(COMPACT_CONFIG)
	@$(call run_stage,compact-floorplan,compact-synth,$(COMPACT_FLOORPLAN_INPUTS),/^# Floorplan$$/$(COMMA)/^# Placement$$/p,do-floorplan,$(COMPACT_ORFS),$(COMPACT_CONFIG))

compact-place: compact-floorplan
	@$(call run_stage,compact-place,compact-floorplan,$(PLACE_INPUTS),/^# Placement$$/$(COMMA)/^# Clock tree$$/p,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(COMPACT_ORFS),$(COMPACT_CONFIG))

compact-cts: compact-place
	@$(call run_stage,compact-cts,compact-place,$(CTS_INPUTS),/^# Clock tree$$/$(COMMA)/^# Routing and reports$$/p,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts,$(COMPACT_ORFS),$(COMPACT_CONFIG))

compact-grt: compact-cts
	@$(call run_stage,compact-grt,compact-cts,$(ROUTE_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,do-5_1_grt,$(COMPACT_ORFS),$(COMPACT_CONFIG))

# Detailed routing at the derivative's pinned thread count
COMPACT_ROUTE_CORES = 8

compact-route: compact-grt
	@$(call run_stage,compact-route,compact-grt,$(ROUTE_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,NUM_CORES=$(COMPACT_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(COMPACT_ORFS),$(COMPACT_CONFIG),$(SLOT_ROUTE))

compact-final: compact-route
	@$(call run_stage,compact-final,compact-route,$(FINAL_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,do-finish do-gds,$(COMPACT_ORFS),$(COMPACT_CONFIG))

# The eco stage of 1.0.1 (flow/eco_timing.tcl, with its rounds of V1
# landings) on the routed database, written as the flow variant compacteco,
# which is signed off
COMPACTECO_RESULTS = $(FLOW_DIR)/results/asap7/pwb/compacteco
COMPACT_ECO_ARGS   = FLOW_VARIANT=compacteco PWB_ECO_SOURCE=$(CURDIR)/$(COMPACT_RESULTS) \
                     PWB_ECO_SETUP_MARGIN=15 PWB_ECO_HOLD_MARGIN=10 SKIP_REPORT_METRICS=1 \
                     RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco \
                     NUM_CORES=$(COMPACT_ROUTE_CORES)

compact-eco: compact-final
	@$(call run_stage,compact-eco,compact-final,$(ECO_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,$(COMPACT_ECO_ARGS) run do-6_report do-gds,$(COMPACT_ORFS),$(COMPACT_CONFIG),$(SLOT_ROUTE))

# A second round on the repaired database, written as the flow variant
# compactfix, which is signed off: the grade's round (flow/g900/eco_fix.tcl)
# of threshold-voltage swaps for setup, which move no cell, and a split of
# each net with a load pin over the slew limit, both judged on the
# extracted parasitics of compacteco. SLVT stays barred, as in 1.0.1, so a
# swap takes an RVT cell to LVT. Sign-off read -9.0 ps on compacteco at a
# clock-gate enable whose path the eco stage had estimated at +15 ps.
COMPACTFIX_RESULTS = $(FLOW_DIR)/results/asap7/pwb/compactfix
COMPACT_FIX_ARGS   = FLOW_VARIANT=compactfix PWB_ECO_SOURCE=$(CURDIR)/$(COMPACTECO_RESULTS) \
                     PWB_ECO_SETUP_MARGIN=20 PWB_ECO_HOLD_MARGIN=10 \
                     PWB_FIX_SLEW_PS=320 PWB_FIX_SLEW_BUFFER=BUFx6f_ASAP7_75t_R SKIP_REPORT_METRICS=1 \
                     RUN_SCRIPT=$(CURDIR)/flow/g900/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco \
                     NUM_CORES=$(COMPACT_ROUTE_CORES)

.PHONY: compact-fix
compact-fix: compact-eco
	@$(call run_stage,compact-fix,compact-eco,$(ECO_INPUTS) flow/g900/eco_fix.tcl,/^# Routing and reports$$/$(COMMA)$$p,$(COMPACT_FIX_ARGS) run do-6_report do-gds,$(COMPACT_ORFS),$(COMPACT_CONFIG),$(SLOT_ROUTE))

# ==========================================================================
# Bench, early sign-off, floorplan and timing
# ==========================================================================

COMPACT_SIGNOFF = signoff run signoff/pwb_compact.toml -j 4

.PHONY: compact-design compact-bench compact-early compact-early-synth compact-timing
compact-design: compact-sources
	$(COMPACT_SIGNOFF) --only lock,design --out build/signoff/compact-design

compact-bench: compact-sources
	$(COMPACT_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/compact-bench

compact-early-synth: compact-synth
	$(COMPACT_SIGNOFF) --early $(COMPACT_RESULTS)/1_2_yosys.v --out build/signoff/compact-early

compact-early:
	$(COMPACT_SIGNOFF) --early $(COMPACT_RESULTS)/3_3_place_gp.odb --out build/signoff/compact-early

# The floorplan check at the derivative's own utilization and aspect
# (specification 13.2), on its floorplan and global placement
COMPACT_UTILIZATION  = 59.5
COMPACT_FLOORPLAN    = --config $(COMPACT_CONFIG) --utilization $(COMPACT_UTILIZATION)

.PHONY: compact-floorplan-check
compact-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_WORK=build/floorplan/compact \
	  FLOORPLAN_ARGS="--results $(COMPACT_RESULTS) $(COMPACT_FLOORPLAN)"

# Placement timing with the clock gates clocked as early as the 1.0.1 tree
# clocks them against their enables' launching flops (specification 13.5)
COMPACT_GATE_EARLY = 27

compact-timing:
	TIMING_SDC_PREFIX=pwb TIMING_GATE_EARLY=$(COMPACT_GATE_EARLY) \
	  $(MAKE) --no-print-directory timing TIMING_DB=$(or $(COMPACT_TIMING_DB),$(COMPACT_RESULTS)/3_3_place_gp.odb) \
	  TIMING=build/flow/timing/compact

.PHONY: compact-picture
compact-picture:
	mkdir -p build/flow/images/compact
	IMAGE_DB=$(or $(COMPACT_IMAGE_DB),$(COMPACTFIX_RESULTS)/6_final.odb) IMAGE_BOXES=build/flow/images/compact/boxes.csv \
	  openroad -no_init -no_splash -threads 4 -exit flow/layout_image.tcl > build/flow/images/compact/log.txt 2>&1
	python3 flow/layout_picture.py build/flow/images/compact/boxes.csv build/flow/images/compact/layout.png

# ==========================================================================
# Floorplan check before placement
# ==========================================================================

# CI does not place the derivative, so it judges the floorplan database.
# Scan chains are stitched at global placement, so their item is left to
# the check on the placed database in make signoff.
.PHONY: compact-floorplan-check-unplaced
compact-floorplan-check-unplaced:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_WORK=build/floorplan/compact-unplaced \
	  FLOORPLAN_ARGS="--results $(COMPACT_RESULTS) --placed $(COMPACT_RESULTS)/2_floorplan.odb --skip scan $(COMPACT_FLOORPLAN)"

# ==========================================================================
# Sign-off of the derivative
# ==========================================================================

# The own checks of 1.0.1 on the derivative's routed database, with the
# floorplan check and its self-test at the derivative's utilization on its
# own floorplan and placement, and four-state reset on its sources
COMPACT_FLOORPLAN_ARGS = --results $(COMPACT_RESULTS) $(COMPACT_FLOORPLAN)
COMPACT_CHECK_ARGS     = SIGNOFF_CONFIG=signoff/pwb_compact.toml VARIANT=compactfix \
                         XPROP_RTL=$(COMPACT_SOURCES)/rtl FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN_ARGS)" \
                         FLOORPLAN_SELFTEST_ARGS="$(COMPACT_FLOORPLAN_ARGS)"

.PHONY: signoff-1.3
signoff-1.3: compact-sources
	$(MAKE) --no-print-directory signoff-run $(COMPACT_CHECK_ARGS) SIGNOFF_FLAGS="$(or $(SIGNOFF_COMPACT_FLAGS),$(SIGNOFF_FLAGS))"

# ==========================================================================
# Hand-off views of the derivative
# ==========================================================================

# The views of mk/views.mk from the derivative's database and report, with
# the SDCs of 1.0.1 written plain for each mode and corner, as for the
# grade. The outline is smaller than that of 1.0.1, so the abstract is held
# to the 1.0.1 database by pin set, pin edges and layers, and the order
# along each edge, not by pin position.
.PHONY: views-compact
views-compact:
	$(MAKE) --no-print-directory views-one VIEWS_RESULTS=$(COMPACTFIX_RESULTS) VIEWS_OUT=build/views-compact \
	  VIEWS_SIGNOFF=build/signoff/pwb_compact/report.json VIEWS_SDC_PREFIX=pwb \
	  VIEWS_CONFIG=$(COMPACT_CONFIG) VIEWS_LEF_SAME_ORDER=$(ECO_RESULTS)/6_final.odb
