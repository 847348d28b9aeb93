# ==========================================================================
# config.mk  -  OpenROAD flow settings for pwb
# ==========================================================================

export PWB_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/..)

# ==========================================================================
# Design and platform
# ==========================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = pwb
export DESIGN_NICKNAME = pwb
export WORK_HOME       = $(PWB_ROOT)/build/flow
# Threads of every stage but detailed routing, which the Makefile runs at
# 10 to keep its memory inside the machine's 47 GB. Results repeat exactly
# at a fixed thread count.
export NUM_CORES       = 12

# SLVT serves the clock tree only. Every SLVT cell is on the don't-use list
# of the Makefile, and flow/cts_tree.tcl places its SLVT cells by name.
export ASAP7_USE_VT    = LVT RVT SLVT

export MACRO_NAMES     = fakeregfile_128x64 fakeram7_256x34 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# The fakeregfile has no GDS view, and the merge stops without this
export GDS_ALLOW_EMPTY = fake.*

# ==========================================================================
# Corners
# ==========================================================================

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==========================================================================
# Synthesis
# ==========================================================================

# rtl/macros and rtl/sim hold simulation models and are left out. The root
# Makefile points PWB_RTL at a snapshot of the committed RTL.
export PWB_RTL                ?= $(PWB_ROOT)/rtl
export VERILOG_FILES           = $(PWB_RTL)/pwb_pkg.sv \
                                 $(filter-out %/pwb_pkg.sv,$(sort $(wildcard $(PWB_RTL)/*.sv)))
export SYNTH_HDL_FRONTEND      = slang

# Register arrays are mapped ahead of synthesis, so that every flop keeps the
# element and bit of the RTL in its name (runs/synth_register_names.rst)
export SYNTH_CANONICALIZE_TCL  = $(PWB_ROOT)/flow/synth/register_names.tcl

# Modules stay whole, so every cell keeps its unit's name for counts,
# placement regions and timing triage
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1176

# The stock adder map uses HAxp5, which is off the approved list
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# One SDC for the flow. With PWB_SCAN_FREE set it leaves scan_enable and
# scan_mode free, so that repair also sees the shift paths. PWB_SDC carries
# the path past the stages that unset SDC_FILE.
export SDC_FILE                = $(PWB_ROOT)/constraints/pwb_func.sdc
export PWB_SDC                 = $(SDC_FILE)
export PWB_SCAN_FREE           = 1

# ==========================================================================
# Floorplan
# ==========================================================================

# The outline of the frozen netlist, fixed so that a change to synthesis
# never moves the die. flow/floorplan/outline.py reports the utilization
# and aspect of each netlist on it.
export DIE_AREA                = 0 0 154.602 229.770
export CORE_AREA               = 2.160 2.160 152.442 227.610

export PRE_FLOORPLAN_TCL       = $(PWB_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL      = $(PWB_ROOT)/flow/scan_insert.tcl
export IO_CONSTRAINTS          = $(PWB_ROOT)/flow/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL     = $(PWB_ROOT)/flow/floorplan/macros.tcl
export TAPCELL_TCL             = $(PWB_ROOT)/flow/floorplan/tapcell.tcl
export PDN_TCL                 = $(PWB_ROOT)/flow/floorplan/pdn.tcl

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY           = 0.60

# Wire RC by layer, fitted to the extracted parasitics of a routed run
# (runs/rc_calibration.rst), for every estimate from placement on
export LAYER_PARASITICS_FILE   = $(PWB_ROOT)/flow/layer_rc.tcl
export PRE_GLOBAL_PLACE_TCL    = $(PWB_ROOT)/flow/derates.tcl
export POST_GLOBAL_PLACE_TCL   = $(PWB_ROOT)/flow/global_place_post.tcl
export PRE_RESIZE_TCL          = $(PWB_ROOT)/flow/derates.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# The clock trees are built by script from the placement (cts_tree.tcl,
# called from cts_pre.tcl), with the budget of the specification, section
# 7. Timing is repaired in route_pre.tcl, after the port budgets are
# measured from the built tree.
export PRE_CTS_TCL             = $(PWB_ROOT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(PWB_ROOT)/flow/cts_post.tcl

# Clock gates are cloned to at most 20 flops each (cts_gates.tcl)
export PWB_GATE_SINKS          = 20

# Leaf clusters of ungated sinks: flops, load in fF and half-perimeter in
# um. Mid buffers drive about six leaf drivers each.
export PWB_LEAF_SINKS          = 20
export PWB_LEAF_LOAD           = 24
export PWB_LEAF_SPAN           = 40
export PWB_MID_FANOUT          = 6

# Setup repair works on every failing endpoint
export TNS_END_PERCENT         = 100

# Hold is repaired to 10 ps, since flat sign-off reads a few ps worse
export HOLD_SLACK_MARGIN       = 10

# ==========================================================================
# Routing and reports
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL    = $(PWB_ROOT)/flow/route_pre.tcl

# Setup is repaired before global routing to 10 ps, since the fitted wire
# model still reads single nets 10 to 20% apart from extraction (p10 and
# p90, runs/rc_calibration.rst) and detailed routing adds detours
export SETUP_SLACK_MARGIN      = 10
export PRE_FINAL_REPORT_TCL    = $(PWB_ROOT)/flow/final_report_pre.tcl
