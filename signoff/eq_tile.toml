# Equalizer tile sign-off configuration
include = ["signoff/eq_tile.limits.toml", "signoff/eq_tile.common.toml"]

[files]
synth = "build/orfs/eq_tile/results/asap7/eq_tile/base/1_2_yosys.v"
odb = "build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.odb"
gds = "build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.gds"
