# ==========================================================================
# views.mk  -  hand-off views of the routed block
# ==========================================================================

VIEWS_RESULTS  ?= build/flow/results/asap7/pwb/eco
VIEWS_OUT      ?= build/views
VIEWS_WORK      = $(VIEWS_OUT)/work
VIEWS_DATABASE  = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SCRIPTS   = flow/views

VIEWS = $(addprefix $(VIEWS_OUT)/,pwb.gds pwb.lef pwb.v pwb_slow.spef pwb_fast.spef \
          pwb_func_slow.lib pwb_func_fast.lib pwb_func.sdc pwb_shift.sdc)

.PHONY: views
views: $(VIEWS)
	ls -l $(VIEWS)

# ==========================================================================
# Liberty by corner
# ==========================================================================

# The platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES for the flavours
# of flow/config.mk, and the macros' single views
views_setting = $(shell sed -n 's/^export *$(1) *= *//p' flow/config.mk)

VIEWS_FLAVOURS = $(call views_setting,ASAP7_USE_VT)
VIEWS_MACROS   = $(call views_setting,MACRO_NAMES)
VIEWS_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM

views_cell_libs = $(foreach flavour,$(VIEWS_FLAVOURS), \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
                    $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)

VIEWS_MACRO_LIBS = $(foreach macro,$(VIEWS_MACROS),$(VIEWS_LIB_DIR)/$(macro).lib)
VIEWS_LIBS_slow  = $(call views_cell_libs,SS) $(VIEWS_MACRO_LIBS)
VIEWS_LIBS_fast  = $(call views_cell_libs,FF) $(VIEWS_MACRO_LIBS)

# ==========================================================================
# OpenROAD sessions
# ==========================================================================

# $(1) script, $(2) log name, $(3) environment. Each session runs in the
# work folder, so that files which a tool writes beside it stay there.
define views_openroad
@$(if $(VIEWS_FLAVOURS),,$(error views: no ASAP7_USE_VT in flow/config.mk))
@$(if $(VIEWS_MACROS),,$(error views: no MACRO_NAMES in flow/config.mk))
mkdir -p $(VIEWS_WORK)
rm -f $@ $@.partial $@.raw
cd $(VIEWS_WORK) && env FLOW_HOME=$(FLOW_HOME) VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) \
  VIEWS_OUTPUT=$(abspath $@) $(3) \
  openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/$(VIEWS_SCRIPTS)/$(1) > $(2).log 2>&1 || \
  { tail -n 20 $(2).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(2).log"; exit 1; }
grep '^$(basename $(1)):' $(VIEWS_WORK)/$(2).log
endef

# ==========================================================================
# Views
# ==========================================================================

$(VIEWS_OUT)/pwb.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/pwb_%.sdc: constraints/pwb_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/pwb.lef: $(VIEWS_DATABASE) $(VIEWS_SCRIPTS)/abstract.tcl
	$(call views_openroad,abstract.tcl,abstract)

$(VIEWS_OUT)/pwb.v: $(VIEWS_RESULTS)/6_final.v $(VIEWS_DATABASE) $(VIEWS_SCRIPTS)/netlist.tcl $(VIEWS_LIBS_slow)
	$(call views_openroad,netlist.tcl,netlist,VIEWS_NETLIST=$(abspath $<) VIEWS_LIBS="$(VIEWS_LIBS_slow)")

$(VIEWS_OUT)/pwb_slow.spef: $(VIEWS_DATABASE) $(VIEWS_SCRIPTS)/extract.tcl
	$(call views_openroad,extract.tcl,extract,VIEWS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# The kit's extraction rules hold one RC corner, so the fast corner gets the
# same parasitics
$(VIEWS_OUT)/pwb_fast.spef: $(VIEWS_OUT)/pwb_slow.spef
	cp $< $@

$(VIEWS_OUT)/pwb_func_slow.lib $(VIEWS_OUT)/pwb_func_fast.lib: $(VIEWS_OUT)/pwb_func_%.lib: \
    $(VIEWS_DATABASE) $(VIEWS_OUT)/pwb_%.spef constraints/pwb_func.sdc $(VIEWS_SCRIPTS)/timing_model.tcl \
    $(VIEWS_LIBS_slow) $(VIEWS_LIBS_fast)
	$(call views_openroad,timing_model.tcl,timing_model_$*,VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SPEF=$(abspath $(VIEWS_OUT)/pwb_$*.spef) VIEWS_SDC=$(CURDIR)/constraints/pwb_func.sdc)
