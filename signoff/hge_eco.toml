# ============================================================================
# hge_eco.toml
# Sign-off configuration of release 1.2, an ECO on release 1.1
# ============================================================================

include  = ["signoff/hge.limits.toml", "signoff/hge.common.toml", "signoff/hge_eco.frozen.toml"]
design   = "build/eco/source/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/asap7/hge/base/1_2_yosys.v"
odb   = "build/eco/flow/results/asap7/hge/base/6_final.odb"
gds   = "build/eco/flow/results/asap7/hge/base/6_final.gds"

# ---------------------------------------------------------------------------- ECO size

# Bounds in multiples of the patch's 414 copied cells (run record R15):
# 1.5 for cells added and removed, 0.25 resized, 0.1 moved, 5 nets rerouted
[[goal]]
figure = "cells_added"
max    = 620

[[goal]]
figure = "cells_removed"
max    = 620

[[goal]]
figure = "cells_resized"
max    = 100

[[goal]]
figure = "cells_moved"
max    = 40

[[goal]]
figure = "nets_rerouted"
max    = 2000

# ---------------------------------------------------------------- faults

# Each fault is planted in the RTL, and the directed testbench catches it
[[fault]]
name    = "response_active"
patch   = "tests/faults/response_active.patch"
build   = "make --no-print-directory eco-source"
command = "bash tests/edge_bench.sh build/eco/source 1 stray_waiting"
says    = "edge_bench: stray_waiting failed"

[[fault]]
name    = "sample_valid_reset"
patch   = "tests/faults/sample_valid_reset.patch"
build   = "make --no-print-directory eco-source"
command = "bash tests/edge_bench.sh build/eco/source 1 reset_sort_read"
says    = "edge_bench: reset_sort_read failed"
