# Mothwort-EQ top sign-off configuration with the output drive ECO
# (releases 1.1 and 1.1.1)
include = ["signoff/mothwort_eq.limits.toml", "signoff/mothwort_eq.common.toml"]

[files]
synth = "build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/1_2_yosys.v"
odb = "build/eco_drive/results/asap7/mothwort_eq/base/6_final.odb"
gds = "build/eco_drive/results/asap7/mothwort_eq/base/6_final.gds"

# Output drive ECO on the top's final database
[frozen]
start = "build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the output drive ECO adds a buffer by every output pin and repeaters on the wires to it; every other cell, pin and clock wire stays as the top's closing stages placed it"

# Closing margins of the top, kept by the ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Size of the ECO: at most a buffer and two repeaters an output, and no
# start cell moved
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_moved"
max = 0

# Hardened tile of release 1.0
[[macro]]
name = "eq_tile"
lef = "build/views/eq_tile.lef"
gds = "build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.gds"
lib = { slow = "build/views/eq_tile_slow.lib", typical = "build/views/eq_tile_typical.lib", fast = "build/views/eq_tile_fast.lib" }
