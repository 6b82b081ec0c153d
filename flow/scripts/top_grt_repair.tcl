# Top second repair after global routing

# Mend slew, capacitance and setup once more on the routed estimates. The
# stock repair after global routing mends slew before setup, and its setup
# moves can size a broadcast repeater up until the net it drives is far over
# the slew limit (run N: a coefficient bit with 2.2 ns of slew at u_tile_14,
# 312 ps late, and 49 pins over the slew limit).

# Read the constraints again, so that the port budgets count from the mean
# arrival on the routed estimates
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair only the endpoints that miss, since the stock repair has already
# worked through those inside its margin
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Mend the slew that the setup moves leave, then hold
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Swap the drivers still over the slew limit to their SLVT twins
source $::env(FLOW_SCRIPTS)/top_eco_slew.tcl

# Connect the supplies of the new cells
global_connect

puts "After the second repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
