# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings of hge_top, release 2.0 speed grade
# ============================================================================

# Release 1.x's settings, then what the speed grade changes
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/config.mk)

HGE_FAST := $(HGE_ROOT)/fast

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

export HGE_CLK_PERIOD = 800
export SDC_FILE       = $(HGE_ROOT)/constraints/hge_fast_func.sdc
export HGE_SDC        = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_SCRIPT = $(HGE_FAST)/synth.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Release 1.x's steps after the tree, then port register alignment
export POST_CTS_TCL = $(HGE_FAST)/post_cts.tcl
