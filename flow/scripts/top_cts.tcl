# Top timing repair after the clock tree

# Move registers that hang above the leaves of the top's own trees down to a
# leaf, then build the trunk to the tiles and to those trees
source $::env(FLOW_SCRIPTS)/top_clock_leaves.tcl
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

# Repair setup
repair_timing_helper -setup

# Delay each sample input ahead of its port register with HB4 delay cells, 50
# ps each at SS. Its minimum input delay counts from the mean clock arrival,
# so 5% OCV on both sides of about 680 ps of insertion asks about 90 ps of
# hold, which plain buffers would give only in chains of seven.
set delay_cell HB4xp67_ASAP7_75t_L
set delay_step 50.0
set count 0
foreach register [get_cells u_distributor.a_data*] {
  set pin [get_pins -of_objects $register -filter "lib_pin_name == D"]
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack >= 0} {
    continue
  }
  set cells [expr {int(ceil(-$slack / $delay_step))}]
  lassign [[sta::sta_to_db_inst $register] getLocation] x y
  for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [expr {$x / 1000.0 - 1.0}] [expr {$y / 1000.0}]] \
      -buffer_name input_delay_$count -net_name input_delay_$count
    incr count
  }
}
puts "Added $count input delay cells"
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Repair hold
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
