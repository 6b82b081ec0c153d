# Top power ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/eco/route_changed.tcl
source $::env(PROJECT_ROOT)/eco/power_resize.tcl
set block [ord::get_db_block]
set start [clock seconds]

# The top's power lies in the switching of its long wires (the sample bus
# and coefficient broadcast) and in its clock, not in the drive of its cells:
# on the 1.1 database, every buffer and inverter that the selection could
# shrink (3,689 cells, 7,000 nets to route again beside the trunk) saves
# 0.23 mW of 212.7 mW at full load, the buffers alone (610 cells) 0.14 mW.
# So the top keeps its cells unless ECO_POWER_TOP_FAMILIES names the
# families to resize. The 1.2 tile comes in through its views and GDS.
set families $::env(ECO_POWER_TOP_FAMILIES)
set resized {}
set nets {}
if {[llength $families] > 0} {
  # Choose the cells with the 1.2 tile's views, keeping release 1.1's output
  # drive cells, on which the output transition at 10 fF rests
  set changes [power_select $::env(TOP_SDC_FILE) {clk reg_clk} {pin_drive_* pin_repeater_*} $families]
  puts "Cells to resize: [llength $changes]"

  # Resize in place and route their nets, every other wire held
  global_route -start_incremental
  remove_fillers
  set resized [power_resize $changes]
  set nets [power_nets $resized]
  puts "Nets to route: [llength $nets]"
  route_changed_nets $nets $::env(ECO_ROUTE_MOVABLE)
  filler_placement $::env(FILL_CELLS)
  global_connect
}
puts "After the ECO: [llength $resized] cells resized, [llength $nets] nets routed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
set elapsed [expr {[clock seconds] - $start}]
puts [format "Elapsed time: %d:%02d:%02d\[h:\]min:sec." [expr {$elapsed / 3600}] [expr {$elapsed / 60 % 60}] \
  [expr {$elapsed % 60}]]
