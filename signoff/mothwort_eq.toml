# Mothwort-EQ top sign-off configuration, release 1.0
include = ["signoff/mothwort_eq.limits.toml", "signoff/mothwort_eq.common.toml"]

[files]
synth = "build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/1_2_yosys.v"
odb = "build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/6_final.odb"
gds = "build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/6_final.gds"

# Hardened tile of release 1.0
[[macro]]
name = "eq_tile"
lef = "build/views/eq_tile.lef"
gds = "build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.gds"
lib = { slow = "build/views/eq_tile_slow.lib", typical = "build/views/eq_tile_typical.lib", fast = "build/views/eq_tile_fast.lib" }
