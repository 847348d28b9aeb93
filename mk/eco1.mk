# ==========================================================================
# eco1.mk  -  release 1.1 ECO: flush by ASID
# ==========================================================================

# The frozen sources stay as they are. The patches in eco/eco1 apply to a
# copy of rtl, tb, model and tests, which the ECO's bench, synthesis and
# sign-off read.
ECO1_SOURCES = build/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-sources
eco1-sources:
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb model tests $(ECO1_SOURCES)/
	test -n "$(ECO1_PATCHES)"
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SOURCES) -p1 --forward --batch --no-backup-if-mismatch < $$patch; \
	done

# ==========================================================================
# Reference netlist
# ==========================================================================

# The patched RTL with the settings of 1.0, in the flow variant eco1. Its
# 1_2_yosys.v is the netlist that the ECO database is proved against.
ECO1_RESULTS      = $(FLOW_DIR)/results/asap7/pwb/eco1
ECO1_SYNTH_INPUTS = $(ECO1_SOURCES)/rtl/*.sv constraints/pwb_func.sdc $(APPROVED)/dont_use.txt \
                    $(sort $(wildcard flow/synth/*.tcl))

.PHONY: eco1-synth
eco1-synth: approved eco1-sources
	@$(call run_stage,eco1-synth,none,$(ECO1_SYNTH_INPUTS),1$(COMMA)/^# Floorplan$$/p,FLOW_VARIANT=eco1 PWB_RTL=$(CURDIR)/$(ECO1_SOURCES)/rtl do-yosys-canonicalize do-yosys do-1_synth)

# ==========================================================================
# Cones of the changed logic
# ==========================================================================

# The patch is found by comparing the two synthesized netlists module by
# module, and applies to the instances of the routed 1.0 database
ECO1_CONES     = build/eco1/cones
ECO1_PATCH     = $(ECO1_CONES)/patch.txt
ECO1_START     = $(FLOW_DIR)/results/asap7/pwb/eco
ECO1_CELL_LIBS = $(foreach flavour,LVT RVT,$(foreach group,AO INVBUF OA SIMPLE, \
                   $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)) \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
ECO1_LIBS      = $(ECO1_CELL_LIBS) $(foreach macro,fakeregfile_128x64 fakeram7_256x34 fakeram_256x64, \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(ECO1_PATCH): $(RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_START)/6_final.odb \
               flow/eco1/cones.py flow/eco1/inventory.tcl
	mkdir -p $(ECO1_CONES)
	ECO1_DATABASE=$(ECO1_START)/6_final.odb ECO1_INVENTORY=$(ECO1_CONES)/inventory.txt \
	  openroad -no_init -no_splash -exit flow/eco1/inventory.tcl > $(ECO1_CONES)/inventory.log 2>&1
	python3 flow/eco1/cones.py --old $(RESULTS)/1_2_yosys.v --new $(ECO1_RESULTS)/1_2_yosys.v \
	  --inventory $(ECO1_CONES)/inventory.txt --libs $(ECO1_LIBS) --work $(ECO1_CONES) \
	  --patch $@ --report $(ECO1_CONES)/report.txt

.PHONY: eco1-cones
eco1-cones: eco eco1-synth
	@$(MAKE) --no-print-directory $(ECO1_PATCH)

# ==========================================================================
# ECO on the routed database
# ==========================================================================

# Four sessions, each of which saves what it made: the patch with its
# placement and global route, the detailed route, its extraction, and
# timing repair with the final route and fill. Margins are those of the eco stage.
ECO1_ARGS = FLOW_VARIANT=eco1 PWB_ECO1_START=$(CURDIR)/$(ECO1_START) PWB_ECO1_PATCH=$(CURDIR)/$(ECO1_PATCH) \
            PWB_ECO_SETUP_MARGIN=15 PWB_ECO_HOLD_MARGIN=10 SKIP_REPORT_METRICS=1 NUM_CORES=$(ROUTE_CORES)

.PHONY: eco1-patch eco1-route eco1-extract eco1
eco1-patch: eco1-cones
	@$(call run_stage,eco1-patch,eco,$(ECO1_PATCH) flow/eco1/apply.tcl,/^# Routing and reports$$/$(COMMA)$$p,$(ECO1_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco1/apply.tcl RUN_LOG_NAME_STEM=6_0_patch run)

ECO1_ROUTE_INPUTS = flow/eco1/detail_route.tcl flow/eco_v1_landings.tcl

eco1-route: eco1-patch
	@$(call run_stage,eco1-route,eco1-patch,flow/eco1/route.tcl $(ECO1_ROUTE_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,$(ECO1_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco1/route.tcl RUN_LOG_NAME_STEM=6_0_route run,,,$(SLOT_ROUTE))

eco1-extract: eco1-route
	@$(call run_stage,eco1-extract,eco1-route,flow/eco1/extract.tcl,/^# Routing and reports$$/$(COMMA)$$p,$(ECO1_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco1/extract.tcl RUN_LOG_NAME_STEM=6_0_extract run)

eco1: eco1-extract
	@$(call run_stage,eco1,eco1-extract,$(ECO_INPUTS) flow/eco1/repair.tcl $(ECO1_ROUTE_INPUTS),/^# Routing and reports$$/$(COMMA)$$p,$(ECO1_ARGS) RUN_SCRIPT=$(CURDIR)/flow/eco1/repair.tcl RUN_LOG_NAME_STEM=6_0_repair run do-6_report do-gds,,,$(SLOT_ROUTE))

# ==========================================================================
# Read-out
# ==========================================================================

# Slack of the 1.0 and the ECO database from their own parasitics, and the
# paths to the endpoints that the patch drives, into the eco1 logs
.PHONY: eco1-report
eco1-report:
	$(ORFS) $(ECO1_ARGS) PWB_ECO1_REPORT=$(CURDIR)/$(ECO1_START) RUN_SCRIPT=$(CURDIR)/flow/eco1/report.tcl \
	  RUN_LOG_NAME_STEM=6_eco1_report_before run
	$(ORFS) $(ECO1_ARGS) PWB_ECO1_REPORT=$(CURDIR)/$(ECO1_RESULTS) RUN_SCRIPT=$(CURDIR)/flow/eco1/report.tcl \
	  RUN_LOG_NAME_STEM=6_eco1_report_after run

# ==========================================================================
# Except list of the frozen layout
# ==========================================================================

# The cells that the sweep removed and the registers clocked from the 1.0
# tree, as the stage reports them, are the except list of [frozen] in
# signoff/pwb_eco1.toml. eco1-frozen writes it there; the check fails when
# the committed list and the stage's reports differ.
ECO1_FROZEN = python3 scripts/eco1_frozen.py --config signoff/pwb_eco1.toml \
                --removed $(FLOW_DIR)/reports/asap7/pwb/eco1/eco1_removed.txt \
                --registers $(FLOW_DIR)/reports/asap7/pwb/eco1/eco1_registers.txt \
                --inventory $(ECO1_CONES)/inventory.txt

.PHONY: eco1-frozen eco1-frozen-check eco1-frozen-selftest
eco1-frozen: eco1
	$(ECO1_FROZEN) --write

eco1-frozen-check:
	$(ECO1_FROZEN) --check

eco1-frozen-selftest:
	$(ECO1_FROZEN) --self-test

# ==========================================================================
# Bench of the patched sources
# ==========================================================================

.PHONY: eco1-bench
eco1-bench: eco1-sources
	signoff run signoff/pwb_eco1.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/eco1-bench

# ==========================================================================
# Hand-off views of release 1.1
# ==========================================================================

# The views of mk/views.mk, from the ECO database and its sign-off report,
# in a folder of their own
.PHONY: views-eco1
views-eco1:
	$(MAKE) --no-print-directory views-one VIEWS_RESULTS=$(ECO1_RESULTS) VIEWS_OUT=build/views-eco1 \
	  VIEWS_SIGNOFF=build/signoff/pwb_eco1/report.json

# ==========================================================================
# Picture of the change
# ==========================================================================

# The ECO database with the cells that are not in 1.0 (the patch's and its
# repair's) in their units' colours over the pale 1.0 cells;
# runs/eco1_layout.png is a copy of its output
.PHONY: eco1-picture
eco1-picture:
	mkdir -p build/flow/images/eco1
	IMAGE_DB=$(ECO1_RESULTS)/6_final.odb IMAGE_BOXES=build/flow/images/eco1/boxes.csv \
	  IMAGE_BASE=$(ECO1_CONES)/inventory.txt \
	  openroad -no_init -no_splash -threads 4 -exit flow/layout_image.tcl > build/flow/images/eco1/log.txt 2>&1
	grep '^layout_image:' build/flow/images/eco1/log.txt
	python3 flow/layout_picture.py build/flow/images/eco1/boxes.csv build/flow/images/eco1/layout.png

# Mutants drawn only from the modules that the patch changes
.PHONY: eco1-mutants
eco1-mutants: eco1-sources
	signoff run signoff/pwb_eco1_changed.toml -j 4 --only mutants --out build/signoff/eco1-mutants
