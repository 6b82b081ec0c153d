# Top hold mending before global routing

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(FLOW_SCRIPTS)/clock_wires.tcl
estimate_parasitics -placement
report_worst_slack -min -digits 1

# Mend the hold misses that the repair after the tree leaves (RSZ-0064), most
# of them on scan inputs, with a buffer at each failing register input in each
# round, where setup has 200 ps to spare. Pins are taken from the registers,
# since reading the endpoints of found paths stopped the timer here.
for {set round 0} {$round < 12} {incr round} {
  set pins {}
  foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {D SI}} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold ne "INF" && $hold < 0 && [get_property $pin slack_max] > 200} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  puts "Hold round $round: [llength $pins] pins"
  if {[llength $pins] == 0} {
    break
  }
  set count 0
  foreach name $pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
      -buffer_name hold_mend_${round}_$count -net_name hold_mend_${round}_$count
    incr count
  }
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
}

# Legalize the new buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Keep repair_timing from removing buffers in this step. In run O's first
# global routing the stock repair removed 44 buffers after the slew repair and
# left coefficient pins of the far tiles at up to 1.1 ns of slew, and a removal
# inside the incremental global routing of the second repair ended the step
# on GRT-0228 (an edge usage of 65535, counted below zero).
set ::env(SKIP_BUFFER_REMOVAL) 1
