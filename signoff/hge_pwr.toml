# ============================================================================
# hge_pwr.toml
# Sign-off configuration of release 1.3, power recovery on release 1.2
# ============================================================================

include  = ["signoff/hge.limits.toml", "signoff/hge.common.toml", "signoff/hge_pwr.frozen.toml"]
design   = "build/eco/source/design.json"
patience = 4

# The netlist compared is release 1.2's synthesis of its patched RTL
[files]
synth = "build/eco/flow/results/asap7/hge/base/1_2_yosys.v"
odb   = "build/pwr/flow/results/asap7/hge/base/6_final.odb"
gds   = "build/pwr/flow/results/asap7/hge/base/6_final.gds"

# ---------------------------------------------------------------------------- power

# Release 1.2 (run record R15): power_mw 66.618, macro_power_mw 23.934,
# so 42.684 mW of standard cells; 3% less is 41.404 mW
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 41.404

# leakage_power_mw holds the six SRAMs' Liberty leakage, 0.7734 mW, which
# no change here touches. Release 1.2's standard cells leak 0.2035 mW at TT
# (0.9769 - 0.7734), so half is 0.1018 mW.
[[goal]]
figure = "standard_cell_leakage_mw"
value  = "leakage_power_mw - 0.7734"
max    = 0.1018

# ---------------------------------------------------------------------------- margins held

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_func_TT_ns"
min    = 0.0

[[goal]]
figure = "setup_slack_func_FF_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.004

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.004

# Release 1.2: 64.16 ps
[[goal]]
figure = "clock_skew_ns"
max    = 0.06416

# ---------------------------------------------------------------------------- ECO size

# Bounds from the plan of run record R16: every candidate of the flavour,
# cones, size and clock stages resized at most; nets routed again at most
# 2.5 times the size stage's 7,904; cells added and removed by the repair
# rounds and moved in legalization as release 1.2 allowed
[[goal]]
figure = "cells_resized"
max    = 105000

[[goal]]
figure = "nets_rerouted"
max    = 20000

[[goal]]
figure = "cells_added"
max    = 620

[[goal]]
figure = "cells_removed"
max    = 620

[[goal]]
figure = "cells_moved"
max    = 40
