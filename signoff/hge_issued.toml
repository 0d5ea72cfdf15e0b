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
