# Equalizer tile sign-off settings shared by its releases
design = "designs/eq_tile.json"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/eq_tile.func.sdc"]

# Scan shift
[[mode]]
name = "shift"
sdc = ["constraints/eq_tile.shift.sdc"]

# Port budgets, derived from the top's wires in the functional constraints
[[timing.port]]
name = "soft_*"
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 16

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx8_ASAP7_75t_L"
load_ff = 16

# Tester budgets, with the functional minimum on inputs from the top's registers
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx8_ASAP7_75t_L"
load_ff = 16

# Scan flops, chain and clock-gate test enables, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched by location after placement, and every clock gate takes scan_en on its test enable"

# Static drop inside the tile
# The top joins the tile's M5 straps to its own M6 straps where they cross, a
# VDD and VSS pair every 10.8 um, so the drop is taken from those crossings.
# Their height over the tile depends on the row of tiles. The row of u_tile_6,
# u_tile_7, u_tile_10, u_tile_12 and u_tile_14 leaves the longest strap end
# unfed (14.8 um below the tile's north edge), and is used here.
[power]
sources.VDD = [
  ["M5", 4.020, 5.748], ["M5", 9.420, 5.748], ["M5", 14.820, 5.748], ["M5", 20.220, 5.748], ["M5", 25.620, 5.748], ["M5", 31.020, 5.748], ["M5", 36.420, 5.748], ["M5", 41.820, 5.748],
  ["M5", 47.220, 5.748], ["M5", 52.620, 5.748], ["M5", 58.020, 5.748], ["M5", 63.420, 5.748], ["M5", 68.820, 5.748], ["M5", 74.220, 5.748], ["M5", 79.620, 5.748], ["M5", 85.020, 5.748],
  ["M5", 4.020, 16.548], ["M5", 9.420, 16.548], ["M5", 14.820, 16.548], ["M5", 20.220, 16.548], ["M5", 25.620, 16.548], ["M5", 31.020, 16.548], ["M5", 36.420, 16.548], ["M5", 41.820, 16.548],
  ["M5", 47.220, 16.548], ["M5", 52.620, 16.548], ["M5", 58.020, 16.548], ["M5", 63.420, 16.548], ["M5", 68.820, 16.548], ["M5", 74.220, 16.548], ["M5", 79.620, 16.548], ["M5", 85.020, 16.548],
  ["M5", 4.020, 27.348], ["M5", 9.420, 27.348], ["M5", 14.820, 27.348], ["M5", 20.220, 27.348], ["M5", 25.620, 27.348], ["M5", 31.020, 27.348], ["M5", 36.420, 27.348], ["M5", 41.820, 27.348],
  ["M5", 47.220, 27.348], ["M5", 52.620, 27.348], ["M5", 58.020, 27.348], ["M5", 63.420, 27.348], ["M5", 68.820, 27.348], ["M5", 74.220, 27.348], ["M5", 79.620, 27.348], ["M5", 85.020, 27.348],
  ["M5", 4.020, 38.148], ["M5", 9.420, 38.148], ["M5", 14.820, 38.148], ["M5", 20.220, 38.148], ["M5", 25.620, 38.148], ["M5", 31.020, 38.148], ["M5", 36.420, 38.148], ["M5", 41.820, 38.148],
  ["M5", 47.220, 38.148], ["M5", 52.620, 38.148], ["M5", 58.020, 38.148], ["M5", 63.420, 38.148], ["M5", 68.820, 38.148], ["M5", 74.220, 38.148], ["M5", 79.620, 38.148], ["M5", 85.020, 38.148],
  ["M5", 4.020, 48.948], ["M5", 9.420, 48.948], ["M5", 14.820, 48.948], ["M5", 20.220, 48.948], ["M5", 25.620, 48.948], ["M5", 31.020, 48.948], ["M5", 36.420, 48.948], ["M5", 41.820, 48.948],
  ["M5", 47.220, 48.948], ["M5", 52.620, 48.948], ["M5", 58.020, 48.948], ["M5", 63.420, 48.948], ["M5", 68.820, 48.948], ["M5", 74.220, 48.948], ["M5", 79.620, 48.948], ["M5", 85.020, 48.948],
]
sources.VSS = [
  ["M5", 3.540, 5.364], ["M5", 8.940, 5.364], ["M5", 14.340, 5.364], ["M5", 19.740, 5.364], ["M5", 25.140, 5.364], ["M5", 30.540, 5.364], ["M5", 35.940, 5.364], ["M5", 41.340, 5.364],
  ["M5", 46.740, 5.364], ["M5", 52.140, 5.364], ["M5", 57.540, 5.364], ["M5", 62.940, 5.364], ["M5", 68.340, 5.364], ["M5", 73.740, 5.364], ["M5", 79.140, 5.364], ["M5", 84.540, 5.364],
  ["M5", 3.540, 16.164], ["M5", 8.940, 16.164], ["M5", 14.340, 16.164], ["M5", 19.740, 16.164], ["M5", 25.140, 16.164], ["M5", 30.540, 16.164], ["M5", 35.940, 16.164], ["M5", 41.340, 16.164],
  ["M5", 46.740, 16.164], ["M5", 52.140, 16.164], ["M5", 57.540, 16.164], ["M5", 62.940, 16.164], ["M5", 68.340, 16.164], ["M5", 73.740, 16.164], ["M5", 79.140, 16.164], ["M5", 84.540, 16.164],
  ["M5", 3.540, 26.964], ["M5", 8.940, 26.964], ["M5", 14.340, 26.964], ["M5", 19.740, 26.964], ["M5", 25.140, 26.964], ["M5", 30.540, 26.964], ["M5", 35.940, 26.964], ["M5", 41.340, 26.964],
  ["M5", 46.740, 26.964], ["M5", 52.140, 26.964], ["M5", 57.540, 26.964], ["M5", 62.940, 26.964], ["M5", 68.340, 26.964], ["M5", 73.740, 26.964], ["M5", 79.140, 26.964], ["M5", 84.540, 26.964],
  ["M5", 3.540, 37.764], ["M5", 8.940, 37.764], ["M5", 14.340, 37.764], ["M5", 19.740, 37.764], ["M5", 25.140, 37.764], ["M5", 30.540, 37.764], ["M5", 35.940, 37.764], ["M5", 41.340, 37.764],
  ["M5", 46.740, 37.764], ["M5", 52.140, 37.764], ["M5", 57.540, 37.764], ["M5", 62.940, 37.764], ["M5", 68.340, 37.764], ["M5", 73.740, 37.764], ["M5", 79.140, 37.764], ["M5", 84.540, 37.764],
  ["M5", 3.540, 48.564], ["M5", 8.940, 48.564], ["M5", 14.340, 48.564], ["M5", 19.740, 48.564], ["M5", 25.140, 48.564], ["M5", 30.540, 48.564], ["M5", 35.940, 48.564], ["M5", 41.340, 48.564],
  ["M5", 46.740, 48.564], ["M5", 52.140, 48.564], ["M5", 57.540, 48.564], ["M5", 62.940, 48.564], ["M5", 68.340, 48.564], ["M5", 73.740, 48.564], ["M5", 79.140, 48.564], ["M5", 84.540, 48.564],
]
