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
export NUM_CORES       = 8

export ASAP7_USE_VT    = LVT RVT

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

# flow/floorplan/outline.py writes the die and core from the synthesized area
-include $(PWB_ROOT)/build/floorplan/outline.mk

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
export PRE_GLOBAL_PLACE_TCL    = $(PWB_ROOT)/flow/derates.tcl
export POST_GLOBAL_PLACE_TCL   = $(PWB_ROOT)/flow/global_place_post.tcl
export PRE_RESIZE_TCL          = $(PWB_ROOT)/flow/derates.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# cts_pre.tcl sets the clock wire model and takes the macro clock pins off
# the clock net; cts_post.tcl hangs them on the register tree. Timing is
# repaired in cts_post.tcl, after the port budgets are measured from the
# built tree.
export PRE_CTS_TCL             = $(PWB_ROOT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(PWB_ROOT)/flow/cts_post.tcl

# Clock gates are cloned to at most 20 flops each and stand in the register
# tree as flops during the build (cts_gates.tcl)
export PWB_GATE_SINKS          = 20
export PWB_GATE_CELL           = ICGx4_ASAP7_75t_L
export PWB_GATE_STAND_IN       = DFFHQNx1_ASAP7_75t_L
export PWB_CLOCK_PORT_BUFFER   = BUFx12_ASAP7_75t_L

# One strong buffer for the whole tree: with M5 wires, BUFx12 drives the
# 50 um segments that the tree builder chooses without intermediate stages
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L

# Setup repair works on the worst fifth of the failing endpoints; the rest
# follow the same paths and are met or listed after routing
export TNS_END_PERCENT         = 20

# Hold is repaired to 10 ps, since flat sign-off reads a few ps worse
export HOLD_SLACK_MARGIN       = 10

# ==========================================================================
# Routing and reports
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL    = $(PWB_ROOT)/flow/route_pre.tcl
export PRE_FINAL_REPORT_TCL    = $(PWB_ROOT)/flow/final_report_pre.tcl
