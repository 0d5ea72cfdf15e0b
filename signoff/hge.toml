# ============================================================================
# hge.toml
# Sign-off configuration of the flat block hge
# ============================================================================

include  = ["signoff/hge.limits.toml", "signoff/hge.common.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hge/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/hge/base/6_final.odb"
gds   = "build/flow/results/asap7/hge/base/6_final.gds"

# ---------------------------------------------------------------- faults

# Each fault is planted in the RTL, and the directed testbench catches it
[[fault]]
name    = "response_active"
patch   = "tests/faults/response_active.patch"
command = "bash tests/edge_bench.sh . 1 stray_waiting"
says    = "edge_bench: stray_waiting failed"

[[fault]]
name    = "sample_valid_reset"
patch   = "tests/faults/sample_valid_reset.patch"
command = "bash tests/edge_bench.sh . 1 reset_sort_read"
says    = "edge_bench: reset_sort_read failed"
