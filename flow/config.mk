# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings of hge_top
# ============================================================================

HGE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HGE_FLOW := $(HGE_ROOT)/flow

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME     = hge_top
export DESIGN_NICKNAME = hge
export PLATFORM        = asap7

export SYNTH_HDL_FRONTEND = slang
HGE_RTL                  ?= $(HGE_ROOT)/rtl
export VERILOG_FILES     ?= $(HGE_RTL)/hge_pkg.sv \
                            $(filter-out %/hge_pkg.sv,$(sort $(wildcard $(HGE_RTL)/*.sv)))

export SDC_FILE  = $(HGE_ROOT)/constraints/hge_func.sdc
export HGE_SDC   = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

HGE_MACROS = fakeram_256x64 fakeram7_256x32 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach macro,$(HGE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(HGE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# LVT gives the flops, clock buffers and synthesis cells; repair may use SLVT
# on critical paths and RVT where slack allows
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_SCRIPT   = $(HGE_FLOW)/synth.tcl
export ADDER_MAP_FILE =
# Booth multipliers end in a $alu, which takes the Kogge-Stone map; the stock
# $macc mapping left ripple carry chains in the lerp and scale products
export SYNTH_ARGS     = -noabc -booth
export HGE_CLOCK_GATE = ICGx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline frozen with the RTL; its derivation from the synthesized area at
# 54% utilization and 2:1 is in the specification, section 7.1
export DIE_AREA          = 0 0 276.048 140.400
export CORE_AREA         = 2.16 2.16 273.888 138.240
export HGE_UTILIZATION   = 54
export HGE_CHANNEL_WIDTH = 45
export HGE_MIN_STRIP     = 14

export POST_FLOORPLAN_TCL = $(HGE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

export PDN_TCL = $(HGE_FLOW)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY     = 0.60
export HGE_SCAN_CHAINS   = 16

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

export PRE_CTS_TCL            = $(HGE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HGE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(HGE_FLOW)/pre_final_report.tcl

# ---------------------------------------------------------------------------
# Run control
# ---------------------------------------------------------------------------

export NUM_CORES = 6
export OR_SEED   = 7
