# Top timing repair after the clock tree

# Build the trunk to the tiles and the top's own trees
source $::env(FLOW_SCRIPTS)/top_clock_tree.tcl

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair cells and connect their supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
