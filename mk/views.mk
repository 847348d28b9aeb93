# ==========================================================================
# views.mk  -  hand-off views of the routed block
# ==========================================================================

VIEWS_RESULTS  ?= build/flow/results/asap7/pwb/eco
VIEWS_OUT      ?= build/views
VIEWS_SIGNOFF  ?= build/signoff/pwb/report.json
VIEWS_SDC_PREFIX ?= pwb
VIEWS_SDC_PER_CORNER ?= 1
VIEWS_CONFIG   ?= flow/config.mk
VIEWS_WORK      = $(VIEWS_OUT)/work
VIEWS_CHECKS    = $(VIEWS_WORK)/checks
VIEWS_DATABASE  = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SCRIPTS   = flow/views

VIEWS_MODES    = func shift
VIEWS_CORNERS  = slow fast

# One plain SDC of each mode and corner, or with VIEWS_SDC_PER_CORNER=0 one
# of each mode. The shift mode's virtual clock takes the mean arrival of clk
# at each corner as its latency, so its SDC differs by corner.
VIEWS_SDC_NAMES = $(if $(filter 1,$(VIEWS_SDC_PER_CORNER)), \
                    $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS))),$(VIEWS_MODES))
VIEWS_SDC_FILES = $(foreach name,$(VIEWS_SDC_NAMES),$(VIEWS_OUT)/pwb_$(name).sdc)

VIEWS = $(addprefix $(VIEWS_OUT)/,pwb.gds pwb.lef pwb.v pwb_slow.spef pwb_fast.spef \
          pwb_func_slow.lib pwb_func_fast.lib pwb_func_slow_early.lib pwb_func_fast_early.lib) \
        $(VIEWS_SDC_FILES)

# The GDS is held to the sign-off report last, so that the other views are
# built and checked while sign-off has not run yet
VIEWS_VERDICTS = $(addprefix $(VIEWS_CHECKS)/,lef.txt lef_selftest.txt approved.txt approved_selftest.txt \
                   liberty_slow.txt liberty_fast.txt liberty_slow_early.txt liberty_fast_early.txt \
                   liberty_selftest.txt \
                   $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),sdc_$(mode)_$(corner).txt)) \
                   sdc_selftest.txt gds.txt gds_selftest.txt \
                   $(if $(VIEWS_LEF_REFERENCE),lef_reference.txt) \
                   $(if $(VIEWS_LEF_SAME_ORDER),lef_order.txt lef_order_selftest.txt))

# Timer outputs between the views stay, so that make does not delete them
# as intermediate files and time the block again on the next run
VIEWS_TIMING = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/constraints_$(mode)_$(corner).tsv)) \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/pwb_func_$(corner).raw.lib)
.SECONDARY: $(VIEWS_TIMING)

# make views builds the views of every release, each from its own database
# and sign-off report: 1.0 in build/views, 1.1 in build/views-eco1, the
# 900 MHz grade in build/views-g900 and the compact derivative in
# build/views-compact
.PHONY: views views-1.0 views-one
views: views-1.0 views-eco1 views-g900 views-compact

views-1.0:
	$(MAKE) --no-print-directory views-one

views-one: $(VIEWS) $(VIEWS_VERDICTS)
	ls -l $(VIEWS)
	cat $(VIEWS_VERDICTS)

# ==========================================================================
# Kit files by corner
# ==========================================================================

# The platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES for the flavours
# of flow/config.mk, and the macros' single views. A variant's own flow file
# (VIEWS_CONFIG) holds only the settings that it changes, so any other
# setting is read from flow/config.mk.
views_exported = $(shell sed -n 's/^export *$(1) *= *//p' $(2))
views_setting  = $(or $(call views_exported,$(1),$(VIEWS_CONFIG)),$(call views_exported,$(1),flow/config.mk))

VIEWS_FLAVOURS = $(call views_setting,ASAP7_USE_VT)
VIEWS_MACROS   = $(call views_setting,MACRO_NAMES)
VIEWS_OUTLINE  = $(call views_setting,DIE_AREA)
VIEWS_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef

views_cell_libs = $(foreach flavour,$(VIEWS_FLAVOURS), \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)

VIEWS_MACRO_LIBS = $(foreach macro,$(VIEWS_MACROS),$(VIEWS_LIB_DIR)/$(macro).lib)
VIEWS_LIBS_slow  = $(call views_cell_libs,SS) $(VIEWS_MACRO_LIBS)
VIEWS_LIBS_fast  = $(call views_cell_libs,FF) $(VIEWS_MACRO_LIBS)

views_vt_tag = $(if $(filter SLVT,$(1)),SL,$(if $(filter LVT,$(1)),L,R))
VIEWS_LEFS   = $(VIEWS_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach flavour,$(VIEWS_FLAVOURS),$(VIEWS_LEF_DIR)/asap7sc7p5t_28_$(call views_vt_tag,$(flavour))_1x_220121a.lef) \
               $(foreach macro,$(VIEWS_MACROS),$(VIEWS_LEF_DIR)/$(macro).lef)

# ==========================================================================
# OpenROAD sessions and checks
# ==========================================================================

# $(1) script, $(2) log name, $(3) environment. Each session runs in the
# work folder, so that files which a tool writes beside it stay there.
define views_openroad
@$(if $(VIEWS_FLAVOURS),,$(error views: no ASAP7_USE_VT in flow/config.mk))
@$(if $(VIEWS_MACROS),,$(error views: no MACRO_NAMES in flow/config.mk))
mkdir -p $(VIEWS_WORK)
rm -f $@ $@.partial $@.raw
cd $(VIEWS_WORK) && env FLOW_HOME=$(FLOW_HOME) VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) \
  VIEWS_OUTPUT=$(abspath $@) VIEWS_ROOT=$(CURDIR) $(3) \
  openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/$(VIEWS_SCRIPTS)/$(1) > $(2).log 2>&1 || \
  { tail -n 20 $(2).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(2).log"; exit 1; }
grep '^$(basename $(1)):' $(VIEWS_WORK)/$(2).log
endef

# $(1) check command. Its report is kept only when the check passes and
# says so, so a failed check runs again on the next make.
define views_check
mkdir -p $(VIEWS_CHECKS)
rm -f $@
$(1) > $@.partial 2>&1 || { cat $@.partial; exit 1; }
cat $@.partial
grep -q '^PASS' $@.partial
mv $@.partial $@
endef

# ==========================================================================
# GDS
# ==========================================================================

$(VIEWS_OUT)/pwb.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Sign-off records the content of every file it judged. The GDS and the
# database must be those on which its drc and lvs ran.
VIEWS_JUDGED = --view $(VIEWS_OUT)/pwb.gds $(VIEWS_RESULTS)/6_final.gds --view $(VIEWS_DATABASE) $(VIEWS_DATABASE)

$(VIEWS_CHECKS)/gds.txt: $(VIEWS_OUT)/pwb.gds $(VIEWS_DATABASE) $(VIEWS_SIGNOFF) scripts/check_views_signoff.py
	$(call views_check,python3 scripts/check_views_signoff.py $(VIEWS_SIGNOFF) $(VIEWS_JUDGED))

# One byte of the GDS changed must fail
$(VIEWS_CHECKS)/gds_selftest.txt: $(VIEWS_OUT)/pwb.gds $(VIEWS_SIGNOFF) scripts/check_views_signoff.py
	$(call views_check,python3 scripts/check_views_signoff.py $(VIEWS_SIGNOFF) $(VIEWS_JUDGED) --self-test)

# ==========================================================================
# LEF abstract
# ==========================================================================

$(VIEWS_OUT)/pwb.lef: $(VIEWS_DATABASE) $(VIEWS_SCRIPTS)/abstract.tcl
	$(call views_openroad,abstract.tcl,abstract)

# Signals route on M1 to M7, the platform's top routing layer
VIEWS_LEF_CHECK = python3 scripts/check_views_lef.py $(VIEWS_OUT)/pwb.lef $(VIEWS_DATABASE) \
                    --outline $(VIEWS_OUTLINE) --top-signal-layer M7

$(VIEWS_CHECKS)/lef.txt: $(VIEWS_OUT)/pwb.lef $(VIEWS_DATABASE) scripts/check_views_lef.py scripts/check_views_lef.tcl
	$(call views_check,$(VIEWS_LEF_CHECK) --work $(VIEWS_WORK)/lef)

# A grade that takes the slot of another holds its abstract to the pins,
# outline and grid of the other's database as well
$(VIEWS_CHECKS)/lef_reference.txt: $(VIEWS_OUT)/pwb.lef $(VIEWS_LEF_REFERENCE) scripts/check_views_lef.py scripts/check_views_lef.tcl
	$(call views_check,python3 scripts/check_views_lef.py $(VIEWS_OUT)/pwb.lef $(VIEWS_LEF_REFERENCE) \
	  --outline $(VIEWS_OUTLINE) --top-signal-layer M7 --work $(VIEWS_WORK)/lef_reference)

# A block of another outline in the same place holds its abstract to the
# other's database by pin set, each pin's edge and layer, and the order
# along each edge
$(VIEWS_CHECKS)/lef_order.txt: $(VIEWS_OUT)/pwb.lef $(VIEWS_LEF_SAME_ORDER) scripts/check_views_lef.py scripts/check_views_lef.tcl
	$(call views_check,python3 scripts/check_views_lef.py $(VIEWS_OUT)/pwb.lef $(VIEWS_LEF_SAME_ORDER) \
	  --same-order --work $(VIEWS_WORK)/lef_order)

# Two west pins swapped, and one east pin moved onto the west edge, must
# each fail
$(VIEWS_CHECKS)/lef_order_selftest.txt: $(VIEWS_OUT)/pwb.lef $(VIEWS_LEF_SAME_ORDER) scripts/check_views_lef.py scripts/check_views_lef.tcl
	$(call views_check,python3 scripts/check_views_lef.py $(VIEWS_OUT)/pwb.lef $(VIEWS_LEF_SAME_ORDER) \
	  --same-order --work $(VIEWS_WORK)/lef_order_selftest --self-test)

# One pin moved by 0.5 um must fail
$(VIEWS_CHECKS)/lef_selftest.txt: $(VIEWS_OUT)/pwb.lef $(VIEWS_DATABASE) scripts/check_views_lef.py scripts/check_views_lef.tcl
	$(call views_check,$(VIEWS_LEF_CHECK) --work $(VIEWS_WORK)/lef_selftest --self-test)

# ==========================================================================
# Netlist
# ==========================================================================

$(VIEWS_OUT)/pwb.v: $(VIEWS_RESULTS)/6_final.v $(VIEWS_DATABASE) $(VIEWS_SCRIPTS)/netlist.tcl $(VIEWS_LIBS_slow)
	$(call views_openroad,netlist.tcl,netlist,VIEWS_NETLIST=$(abspath $<) VIEWS_LIBS="$(VIEWS_LIBS_slow)")

$(VIEWS_CHECKS)/approved.txt: $(VIEWS_OUT)/pwb.v $(APPROVED)/dont_use.txt scripts/approved_cells.py
	$(call views_check,python3 scripts/approved_cells.py check $< --approved $(APPROVED)/approved.txt \
	  --allow $(VIEWS_MACROS))

# One buffer of the view made the fractional HB1xp67 must fail
$(VIEWS_CHECKS)/approved_selftest.txt: $(VIEWS_OUT)/pwb.v $(APPROVED)/dont_use.txt scripts/approved_cells.py
	mkdir -p $(VIEWS_WORK)/approved
	sed -E '0,/\bBUFx2_ASAP7_75t_(SL|L|R)\b/s//HB1xp67_ASAP7_75t_\1/' $< > $(VIEWS_WORK)/approved/fractional.v
	$(call views_check,! python3 scripts/approved_cells.py check $(VIEWS_WORK)/approved/fractional.v \
	  --approved $(APPROVED)/approved.txt --allow $(VIEWS_MACROS) > $(VIEWS_WORK)/approved/selftest.log 2>&1; \
	  grep 'not approved HB1xp67' $(VIEWS_WORK)/approved/selftest.log && \
	  echo "PASS: approved-list self-test: one HB1xp67 in $(VIEWS_WORK)/approved/fractional.v caught")

# ==========================================================================
# Parasitics
# ==========================================================================

$(VIEWS_OUT)/pwb_slow.spef: $(VIEWS_DATABASE) $(VIEWS_SCRIPTS)/extract.tcl
	$(call views_openroad,extract.tcl,extract,VIEWS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# The kit's extraction rules hold one RC corner, so the fast corner gets the
# same parasitics
$(VIEWS_OUT)/pwb_fast.spef: $(VIEWS_OUT)/pwb_slow.spef
	cp $< $@

# ==========================================================================
# Liberty models
# ==========================================================================

$(VIEWS_WORK)/pwb_func_slow.raw.lib $(VIEWS_WORK)/pwb_func_fast.raw.lib: $(VIEWS_WORK)/pwb_func_%.raw.lib: \
    $(VIEWS_DATABASE) $(VIEWS_OUT)/pwb_%.spef constraints/$(VIEWS_SDC_PREFIX)_func.sdc $(VIEWS_SCRIPTS)/timing_model.tcl \
    $(VIEWS_LIBS_slow) $(VIEWS_LIBS_fast)
	$(call views_openroad,timing_model.tcl,timing_model_$*,VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SPEF=$(abspath $(VIEWS_OUT)/pwb_$*.spef) VIEWS_SDC=$(CURDIR)/constraints/$(VIEWS_SDC_PREFIX)_func.sdc)

# The late model and the early library of a corner come from one session
# and one run of derate_model.py. $(1) corner, $(2) its name in the models.
define views_models
$(VIEWS_OUT)/pwb_func_$(1).lib $(VIEWS_OUT)/pwb_func_$(1)_early.lib &: \
    $(VIEWS_WORK)/pwb_func_$(1).raw.lib $(VIEWS_SCRIPTS)/derate_model.py
	python3 $(VIEWS_SCRIPTS)/derate_model.py $$< $$<.derated --corner $(2) \
	  --output $(VIEWS_OUT)/pwb_func_$(1).lib --early $(VIEWS_OUT)/pwb_func_$(1)_early.lib
endef
$(eval $(call views_models,slow,SS))
$(eval $(call views_models,fast,FF))

$(VIEWS_CHECKS)/liberty_slow.txt $(VIEWS_CHECKS)/liberty_fast.txt: $(VIEWS_CHECKS)/liberty_%.txt: \
    $(VIEWS_OUT)/pwb_func_%.lib $(VIEWS_DATABASE) $(VIEWS_OUT)/pwb_%.spef constraints/$(VIEWS_SDC_PREFIX)_func.sdc \
    scripts/check_views_liberty.py scripts/check_views_liberty.tcl
	$(call views_check,python3 scripts/check_views_liberty.py $< --corner $(if $(filter slow,$*),SS,FF) \
	  --database $(VIEWS_DATABASE) --spef $(VIEWS_OUT)/pwb_$*.spef --sdc constraints/$(VIEWS_SDC_PREFIX)_func.sdc \
	  --libs $(VIEWS_LIBS_$*) --work $(VIEWS_WORK)/liberty_$*)

# The early library is held to the early flat timing of the late check,
# and read with the late model in a top of one instance
VIEWS_PAIR_LEFS = $(firstword $(VIEWS_LEFS)) $(VIEWS_OUT)/pwb.lef

$(VIEWS_CHECKS)/liberty_slow_early.txt $(VIEWS_CHECKS)/liberty_fast_early.txt: $(VIEWS_CHECKS)/liberty_%_early.txt: \
    $(VIEWS_CHECKS)/liberty_%.txt $(VIEWS_OUT)/pwb_func_%_early.lib $(VIEWS_OUT)/pwb.lef \
    scripts/check_views_liberty.py scripts/check_views_liberty_pair.tcl
	$(call views_check,python3 scripts/check_views_liberty.py $(VIEWS_OUT)/pwb_func_$*_early.lib \
	  --corner $(if $(filter slow,$*),SS,FF) --late $(VIEWS_OUT)/pwb_func_$*.lib \
	  --database $(VIEWS_DATABASE) --spef $(VIEWS_OUT)/pwb_$*.spef --sdc constraints/$(VIEWS_SDC_PREFIX)_func.sdc \
	  --libs $(VIEWS_LIBS_$*) --work $(VIEWS_WORK)/liberty_$*_early --flat $(VIEWS_WORK)/liberty_$*/flat.tsv \
	  --lefs $(VIEWS_PAIR_LEFS))

# The fast model against slow flat timing, the slow model without one setup
# arc, the slow model as its own early library, the early library with one
# hold figure 0.5 ps higher and the early library under the late name must
# all fail. The flat timing of the slow check is reused.
$(VIEWS_CHECKS)/liberty_selftest.txt: $(VIEWS_CHECKS)/liberty_slow.txt $(VIEWS_OUT)/pwb_func_fast.lib \
    $(VIEWS_OUT)/pwb_func_slow_early.lib $(VIEWS_OUT)/pwb.lef scripts/check_views_liberty_pair.tcl
	$(call views_check,python3 scripts/check_views_liberty.py $(VIEWS_OUT)/pwb_func_slow.lib --corner SS \
	  --database $(VIEWS_DATABASE) --spef $(VIEWS_OUT)/pwb_slow.spef --sdc constraints/$(VIEWS_SDC_PREFIX)_func.sdc \
	  --libs $(VIEWS_LIBS_slow) --work $(VIEWS_WORK)/liberty_slow --flat $(VIEWS_WORK)/liberty_slow/flat.tsv \
	  --self-test $(VIEWS_OUT)/pwb_func_fast.lib --early $(VIEWS_OUT)/pwb_func_slow_early.lib \
	  --lefs $(VIEWS_PAIR_LEFS))

# ==========================================================================
# SDC
# ==========================================================================

# The block's own constraints, resolved by the timer at each mode and corner
$(VIEWS_WORK)/constraints_%.tsv: $(VIEWS_DATABASE) $(VIEWS_OUT)/pwb_slow.spef $(VIEWS_OUT)/pwb_fast.spef \
    $(VIEWS_SCRIPTS)/constraints.tcl \
    $(foreach mode,$(VIEWS_MODES),constraints/$(VIEWS_SDC_PREFIX)_$(mode).sdc)
	$(call views_openroad,constraints.tcl,constraints_$*, \
	  VIEWS_SDC=$(CURDIR)/constraints/$(VIEWS_SDC_PREFIX)_$(word 1,$(subst _, ,$*)).sdc \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(word 2,$(subst _, ,$*)))" \
	  VIEWS_SPEF=$(abspath $(VIEWS_OUT)/pwb_$(word 2,$(subst _, ,$*)).spef))

ifeq ($(VIEWS_SDC_PER_CORNER),1)

# Each file names the reference registers of its own corner. Use this where
# no register arrives within the check's 1.0 ps of the helper's picks at
# both corners, since the timer takes one reference register for both
# delays of a port.
$(VIEWS_OUT)/pwb_%.sdc: $(VIEWS_WORK)/constraints_%.tsv $(VIEWS_SCRIPTS)/plain_sdc.py
	python3 $(VIEWS_SCRIPTS)/plain_sdc.py --source constraints/$(VIEWS_SDC_PREFIX)_$(word 1,$(subst _, ,$*)).sdc \
	  --corner $(if $(filter slow,$(word 2,$(subst _, ,$*))),SS,FF) $< --output $@

else

$(VIEWS_OUT)/pwb_%.sdc: $(VIEWS_WORK)/constraints_%_slow.tsv $(VIEWS_WORK)/constraints_%_fast.tsv \
    $(VIEWS_SCRIPTS)/plain_sdc.py
	python3 $(VIEWS_SCRIPTS)/plain_sdc.py --source constraints/$(VIEWS_SDC_PREFIX)_$*.sdc \
	  --corner SS $(word 1,$^) --corner FF $(word 2,$^) --output $@

endif

# The plain SDC alone on the hand-off netlist and SPEF, in a fresh session.
# $(1) mode, $(2) corner.
views_sdc_check = python3 scripts/check_views_sdc.py --label "$(1) $(2)" \
  --sdc $(VIEWS_OUT)/pwb_$(1)$(if $(filter 1,$(VIEWS_SDC_PER_CORNER)),_$(2)).sdc --netlist $(VIEWS_OUT)/pwb.v \
  --spef $(VIEWS_OUT)/pwb_$(2).spef --libs $(VIEWS_LIBS_$(2)) --lefs $(VIEWS_LEFS) \
  --reference $(VIEWS_WORK)/constraints_$(1)_$(2).tsv

$(VIEWS_CHECKS)/sdc_%.txt: $(VIEWS_OUT)/pwb.v $(VIEWS_WORK)/constraints_%.tsv \
    $(VIEWS_OUT)/pwb_slow.spef $(VIEWS_OUT)/pwb_fast.spef $(VIEWS_SDC_FILES) \
    scripts/check_views_sdc.py scripts/check_views_sdc.tcl
	$(call views_check,$(call views_sdc_check,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  --work $(VIEWS_WORK)/sdc_$*)

# The block's own SDC must be refused, and the plain one without
# set_propagated_clock must time differently
$(VIEWS_CHECKS)/sdc_selftest.txt: $(VIEWS_CHECKS)/sdc_func_slow.txt
	$(call views_check,$(call views_sdc_check,func,slow) --work $(VIEWS_WORK)/sdc_selftest \
	  --self-test constraints/$(VIEWS_SDC_PREFIX)_func.sdc)
