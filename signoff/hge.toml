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
