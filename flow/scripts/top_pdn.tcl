# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the top's own cells, which pdngen keeps off the tiles.
# The straps stand 5.4 um apart, half the tile's pitch: in run N, with 10.8 um,
# the static drop reached 2.47% (VSS) over the top's own logic in the west
# slots, and with M1, M2, M5 and the vias up to V4 taken as ideal it read
# 0.93%, so most of it lay in the rails between straps and in the stacks down
# from M5. Halving the pitch quarters the rails' share and doubles the stacks.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Sparse M6 and M7 straps. They cross the tiles at one pair in 10.8 um, which
# leaves about nine tracks in ten on both layers to the sample and coefficient
# buses.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M5 M6}

# Set V6 and V7 cut pitches to keep pdngen's via arrays within the cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078

# Dense M8 and M9 mesh, fed from above at the chip's supply points
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tie each tile's M5 supply straps to the M6 straps that cross it
define_pdn_grid -name tiles -macro -cells eq_tile -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tiles -layers {M5 M6}
