# ============================================================================
# hge_issued.toml
# Sign-off configuration of release 1.4, the base grade laid out anew
# ============================================================================

include  = ["signoff/hge.limits.toml", "signoff/hge.common.toml"]
design   = "build/issued/base/source/design.json"
patience = 4

[files]
synth = "build/issued/base/flow/results/asap7/hge/base/1_2_yosys.v"
odb   = "build/issued/base/flow/results/asap7/hge/base/6_final.odb"
gds   = "build/issued/base/flow/results/asap7/hge/base/6_final.gds"

# ---------------------------------------------------------------- faults

# Each fault is planted in the RTL, and the directed testbench catches it
[[fault]]
name    = "response_active"
patch   = "tests/faults/response_active.patch"
build   = "make --no-print-directory issued-source"
command = "bash tests/edge_bench.sh build/issued/base/source 1 stray_waiting"
says    = "edge_bench: stray_waiting failed"

[[fault]]
name    = "sample_valid_reset"
patch   = "tests/faults/sample_valid_reset.patch"
build   = "make --no-print-directory issued-source"
command = "bash tests/edge_bench.sh build/issued/base/source 1 reset_sort_read"
says    = "edge_bench: reset_sort_read failed"
