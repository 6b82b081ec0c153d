# Equalizer tile sign-off configuration, release 1.2
include = ["signoff/eq_tile.limits.toml", "signoff/eq_tile.common.toml"]

[files]
synth = "build/orfs/eq_tile/results/asap7/eq_tile/base/1_2_yosys.v"
odb = "build/eco_power_tile/results/asap7/eq_tile/base/6_final.odb"
gds = "build/eco_power_tile/results/asap7/eq_tile/base/6_final.gds"

# Power ECO on the 1.0 tile
[frozen]
start = "build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 gives cells with setup slack a smaller drive in place and routes their nets again; every other cell, pin and clock wire stays as release 1.0 placed it"

# Power at least 5% below release 1.0's 11.0467 mW
[[goal]]
figure = "power_mw"
max = 10.494

# Closing margins of the tile, kept by the ECO
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006

# No cell added or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
