# Tile timing repair after the clock tree

# Put one buffer between the clock pin and the tree
source $::env(FLOW_SCRIPTS)/tile_clock_entry.tcl

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
