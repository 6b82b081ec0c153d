# Mothwort-EQ top sign-off configuration, release 1.0
include = ["signoff/mothwort_eq.limits.toml", "signoff/mothwort_eq.common.toml"]

[files]
synth = "build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/1_2_yosys.v"
odb = "build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/6_final.odb"
gds = "build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/6_final.gds"
