# ==========================================================================
# g900.mk  -  release 1.2, the 900 MHz speed grade
# ==========================================================================

# The grade is the function of release 1.1 (the patches of eco/eco1 on a
# copy of rtl, tb, model and tests) in a source folder of its own, which no
# 1.1 target writes, then any patch of the grade's own in eco/g900.
G900_SOURCES = build/g900/src
G900_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/g900/*.patch))

.PHONY: g900-sources
g900-sources:
	rm -rf $(G900_SOURCES)
	mkdir -p $(G900_SOURCES)
	cp -r rtl tb model tests $(G900_SOURCES)/
	for patch in $(G900_PATCHES); do \
	  echo "g900: applying $$patch"; \
	  patch -d $(G900_SOURCES) -p1 --forward --batch --no-backup-if-mismatch < $$patch; \
	done

# ==========================================================================
# Flow stages
# ==========================================================================

# The stages of 1.0.1 in the flow variant g900, with the grade's settings
# (flow/g900/config.mk) and constraints. Synthesis keeps to LVT and RVT,
# as 1.0.1 does; from the floorplan on, repair may also take SLVT cells,
# on the paths that need them, and from global routing on no SLVT buffer
# or inverter (specification 12.4).
G900_CONFIG   = flow/g900/config.mk
G900_SDC      = constraints/pwb900_func.sdc
G900_RESULTS  = $(FLOW_DIR)/results/asap7/pwb/g900
G900_DONT_USE = $$(tr "\n" " " < $(CURDIR)/$(APPROVED)/dont_use.txt)DFFHQx4_ASAP7_75t_*
G900_ORFS     = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/$(G900_CONFIG) PWB_ROOT=$(CURDIR) FLOW_VARIANT=g900 \
                PWB_RTL=$(CURDIR)/$(G900_SOURCES)/rtl
G900_BARRED   = $(shell sed -n 's/^export *PWB_SLVT_BARRED *= *//p' $(G900_CONFIG))
G900_SYNTH    = $(G900_ORFS) DONT_USE_CELLS="$(G900_DONT_USE) *_ASAP7_75t_SL"
G900_STAGE    = $(G900_ORFS) DONT_USE_CELLS="$(G900_DONT_USE)"
G900_ROUTE    = $(G900_ORFS) DONT_USE_CELLS="$(G900_DONT_USE) $(or $(G900_BARRED),$(error g900: no PWB_SLVT_BARRED in $(G900_CONFIG)))"

G900_SYNTH_INPUTS     = $(G900_SOURCES)/rtl/*.sv $(G900_SDC) $(APPROVED)/dont_use.txt \
                        $(sort $(wildcard flow/synth/*.tcl))
G900_FLOORPLAN_INPUTS = $(FLOORPLAN_INPUTS)
G900_PLACE_INPUTS     = $(PLACE_INPUTS)
G900_CTS_INPUTS       = $(CTS_INPUTS)
G900_ROUTE_INPUTS     = $(ROUTE_INPUTS)
G900_FINAL_INPUTS     = $(FINAL_INPUTS)
G900_ECO_INPUTS       = $(ECO_INPUTS)

.PHONY: g900-synth g900-floorplan g900-place g900-cts g900-grt g900-route g900-final g900-eco
g900-synth: approved g900-sources
	@$(call run_stage,g900-synth,none,$(G900_SYNTH_INPUTS),1$(COMMA)/^# Floorplan$$/p,do-yosys-canonicalize do-yosys do-1_synth,$(G900_SYNTH),$(G900_CONFIG))

g900-floorplan: g900-synth
	python3 flow/floorplan/outline.py --netlist $(G900_RESULTS)/1_2_yosys.v
	@$(call run_stage,g900-floorplan,g900-synth,$(G900_FLOORPLAN_INPUTS),/^# Floorplan$$/$(COMMA)/^# Placement$$/p,do-floorplan,$(G900_STAGE),$(G900_CONFIG))

g900-place: g900-floorplan
	@$(call run_stage,g900-place,g900-floorplan,$(G900_PLACE_INPUTS),/^# Placement$$/$(COMMA)/^# Clock tree$$/p,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(G900_STAGE),$(G900_CONFIG))

g900-cts: g900-place
	@$(call run_stage,g900-cts,g900-place,$(G900_CTS_INPUTS),/^# Clock tree$$/$(COMMA)/^# Routing and reports$$/p,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts,$(G900_STAGE),$(G900_CONFIG))

g900-grt: g900-cts
	@$(call run_stage,g900-grt,g900-cts,$(G900_ROUTE_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,do-5_1_grt,$(G900_ROUTE),$(G900_CONFIG))

# Detailed routing at the grade's pinned thread count
G900_ROUTE_CORES = 8

g900-route: g900-grt
	@$(call run_stage,g900-route,g900-grt,$(G900_ROUTE_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,NUM_CORES=$(G900_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(G900_ROUTE),$(G900_CONFIG),$(SLOT_ROUTE))

g900-final: g900-route
	@$(call run_stage,g900-final,g900-route,$(G900_FINAL_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,do-finish do-gds,$(G900_ROUTE),$(G900_CONFIG))

# Timing repair on the routed database, the eco stage of 1.0.1 without gate
# cloning (flow/g900/eco_repair.tcl), written as the flow variant g900eco,
# which is signed off. The setup margin of 25 ps covers the moves that
# legalization among the locked cells gives repaired cells.
G900ECO_RESULTS = $(FLOW_DIR)/results/asap7/pwb/g900eco
G900_ECO_ARGS   = FLOW_VARIANT=g900eco PWB_ECO_SOURCE=$(CURDIR)/$(G900_RESULTS) \
                  PWB_ECO_SETUP_MARGIN=25 PWB_ECO_HOLD_MARGIN=10 SKIP_REPORT_METRICS=1 \
                  RUN_SCRIPT=$(CURDIR)/flow/g900/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco \
                  NUM_CORES=$(G900_ROUTE_CORES)

g900-eco: g900-final
	@$(call run_stage,g900-eco,g900-final,$(G900_ECO_INPUTS) flow/g900/eco_repair.tcl,/^# Routing and reports$$/$(COMMA)$$p,$(G900_ECO_ARGS) run do-6_report do-gds,$(G900_ROUTE),$(G900_CONFIG),$(SLOT_ROUTE))

# A second round on the repaired database (flow/g900/eco_fix.tcl), written
# as the flow variant g900fix, which is signed off: threshold-voltage swaps
# for setup, which move no cell, and a split of each net with a load pin
# over the 320 ps slew limit, both judged on the extracted parasitics of
# g900eco. Hold is repaired as in g900eco.
G900FIX_RESULTS = $(FLOW_DIR)/results/asap7/pwb/g900fix
G900_FIX_ARGS   = FLOW_VARIANT=g900fix PWB_ECO_SOURCE=$(CURDIR)/$(G900ECO_RESULTS) \
                  PWB_ECO_SETUP_MARGIN=20 PWB_ECO_HOLD_MARGIN=10 \
                  PWB_FIX_SLEW_PS=320 PWB_FIX_SLEW_BUFFER=BUFx6f_ASAP7_75t_R SKIP_REPORT_METRICS=1 \
                  RUN_SCRIPT=$(CURDIR)/flow/g900/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco \
                  NUM_CORES=$(G900_ROUTE_CORES)

.PHONY: g900-fix
g900-fix: g900-eco
	@$(call run_stage,g900-fix,g900-eco,$(G900_ECO_INPUTS) flow/g900/eco_fix.tcl,/^# Routing and reports$$/$(COMMA)$$p,$(G900_FIX_ARGS) run do-6_report do-gds,$(G900_ROUTE),$(G900_CONFIG),$(SLOT_ROUTE))

# ==========================================================================
# Bench, early sign-off and timing
# ==========================================================================

G900_SIGNOFF = signoff run signoff/pwb900.toml -j 4

# SLVT share after each step that repairs, against the flow's limit of half
# the cap (specification 12.4)
G900_SLVT_LIMIT = 14
G900_SLVT_STEPS = $(G900_RESULTS)/3_4_place_resized.odb $(G900_RESULTS)/4_cts.odb $(G900_RESULTS)/5_1_grt.odb \
                  $(G900_RESULTS)/6_final.odb $(G900ECO_RESULTS)/6_final.odb \
                  $(G900FIX_RESULTS)/6_final.odb

.PHONY: g900-slvt
g900-slvt:
	for database in $(G900_SLVT_STEPS); do \
	  python3 scripts/check_slvt.py $$database --limit $(G900_SLVT_LIMIT) | grep -e '^SLVT' -e '^PASS' -e '^FAIL'; \
	done

.PHONY: g900-design g900-bench g900-early g900-early-synth g900-timing
g900-design: g900-sources
	$(G900_SIGNOFF) --only lock,design --out build/signoff/g900-design

g900-bench: g900-sources
	$(G900_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/g900-bench

# Run test=flush at clk periods around the grade's, to show that the
# flush-start sweep of eco/g900/bench.patch crosses the start at each. It
# reads the sources that g900-sources wrote and does not rewrite them,
# since sign-off reads them beside it. The self-test runs the 1.1 bench,
# whose sweep misses at 1.111 ns, and passes only if that run is failed.
G900_PERIODS      = 1.0 1.111 1.176 1.25
G900_PERIODS_WORK = build/g900/periods

.PHONY: g900-bench-periods g900-bench-periods-selftest
g900-bench-periods:
	test -f $(G900_SOURCES)/tb/pwb_tb_tests.svh || { echo "FAIL  no grade sources: make g900-sources"; exit 1; }
	mkdir -p $(G900_PERIODS_WORK)
	python3 scripts/bench_periods.py --sources $(G900_SOURCES) --work $(G900_PERIODS_WORK)/g900 \
	  --periods $(G900_PERIODS) | tee $(G900_PERIODS_WORK)/g900.txt; exit $${PIPESTATUS[0]}

# The self-test patches a copy of its own, since make signoff judges 1.1
# from build/eco1/src at the same time
G900_PERIODS_ECO1 = $(G900_PERIODS_WORK)/eco1/src

g900-bench-periods-selftest:
	rm -rf $(G900_PERIODS_ECO1)
	mkdir -p $(G900_PERIODS_ECO1)
	cp -r rtl tb model tests $(G900_PERIODS_ECO1)/
	for patch in $(sort $(wildcard eco/eco1/*.patch)); do \
	  patch -d $(G900_PERIODS_ECO1) -p1 --forward --batch --no-backup-if-mismatch --quiet < $$patch; \
	done
	if python3 scripts/bench_periods.py --sources $(G900_PERIODS_ECO1) --work $(G900_PERIODS_WORK)/eco1 \
	     --periods 1.111 > $(G900_PERIODS_WORK)/selftest.txt; then \
	  cat $(G900_PERIODS_WORK)/selftest.txt; echo "FAIL  self-test: the 1.1 bench passed at 1.111 ns"; exit 1; \
	fi; \
	cat $(G900_PERIODS_WORK)/selftest.txt; \
	grep -q "^    1.111 .*FAIL .*one request merged in 0 of 10 steps" $(G900_PERIODS_WORK)/selftest.txt || \
	  { echo "FAIL  self-test: the 1.1 bench failed, but not on the flush-start sweep"; exit 1; }; \
	echo "PASS  self-test: the 1.1 bench fails the flush-start sweep at 1.111 ns"

# CI judges the synthesized netlist, since the grade is placed in make signoff
g900-early-synth: g900-synth
	$(G900_SIGNOFF) --early $(G900_RESULTS)/1_2_yosys.v --out build/signoff/g900-early

g900-early:
	$(G900_SIGNOFF) --early $(G900_RESULTS)/3_3_place_gp.odb --out build/signoff/g900-early

# Placement timing with the clock gates clocked as early as the 1.0.1 tree
# clocks them against their enables' launching flops (specification 12.8)
G900_GATE_EARLY = 27

g900-timing:
	TIMING_SDC_PREFIX=pwb900 TIMING_GATE_EARLY=$(G900_GATE_EARLY) \
	  $(MAKE) --no-print-directory timing TIMING_DB=$(or $(G900_TIMING_DB),$(G900_RESULTS)/3_3_place_gp.odb) \
	  TIMING=build/flow/timing/g900

# ==========================================================================
# Sign-off of the grade
# ==========================================================================

# The own checks of 1.0.1 on the grade's routed database, and the bench's
# flush-start sweep at four periods, with the floorplan
# check on the grade's own floorplan and placement and four-state reset on
# its sources
G900_CHECK_ARGS = SIGNOFF_CONFIG=signoff/pwb900.toml VARIANT=g900fix \
                  OWN_CHECKS="$(OWN_CHECKS) g900-bench-periods g900-bench-periods-selftest" \
                  XPROP_RTL=$(G900_SOURCES)/rtl FLOORPLAN_ARGS="--results $(G900_RESULTS)"

.PHONY: signoff-1.2
signoff-1.2: g900-sources
	$(MAKE) --no-print-directory signoff-run $(G900_CHECK_ARGS) SIGNOFF_FLAGS="$(or $(SIGNOFF_G900_FLAGS),$(SIGNOFF_FLAGS))"

# ==========================================================================
# Hand-off views of the grade
# ==========================================================================

# The views of mk/views.mk from the grade's database, report and SDCs. Its
# abstract is also held to the 1.0.1 database, so that either grade fits
# the same slot. The plain SDC is written once for each mode and corner,
# because no register of the grade's clk tree arrives within 1.0 ps of the
# port budget helper's picks at both SS and FF (1.19 ps at best).
.PHONY: views-g900
views-g900:
	$(MAKE) --no-print-directory views-one VIEWS_RESULTS=$(G900FIX_RESULTS) VIEWS_OUT=build/views-g900 \
	  VIEWS_SIGNOFF=build/signoff/pwb900/report.json VIEWS_SDC_PREFIX=pwb900 \
	  VIEWS_LEF_REFERENCE=$(ECO_RESULTS)/6_final.odb

# ==========================================================================
# Picture
# ==========================================================================

.PHONY: g900-picture
g900-picture:
	mkdir -p build/flow/images/g900
	IMAGE_DB=$(G900FIX_RESULTS)/6_final.odb IMAGE_BOXES=build/flow/images/g900/boxes.csv \
	  openroad -no_init -no_splash -threads 4 -exit flow/layout_image.tcl > build/flow/images/g900/log.txt 2>&1
	python3 flow/layout_picture.py build/flow/images/g900/boxes.csv build/flow/images/g900/layout.png
