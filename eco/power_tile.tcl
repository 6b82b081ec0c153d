# Tile power ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/eco/route_changed.tcl
source $::env(PROJECT_ROOT)/eco/power_resize.tcl
set block [ord::get_db_block]
set start [clock seconds]

# Choose the cells on the extracted layout
set changes [power_select $::env(TILE_SDC) clk {}]
puts "Cells to resize: [llength $changes]"

# Close the band outside the wiring box before the routing opens
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Resize in place and route their nets, every other wire held
global_route -start_incremental
remove_fillers
set resized [power_resize $changes]
set nets [power_nets $resized]
puts "Nets to route: [llength $nets]"
set ::env(ROUTE_CHANGED_GUARD_FILE) $::env(RESULTS_DIR)/6_0_power_list.guard
route_changed_nets $nets $::env(ECO_ROUTE_MOVABLE)

# Open the band again and fill the rows
source $::env(POST_DETAIL_ROUTE_TCL)
filler_placement $::env(FILL_CELLS)
global_connect
puts "After the ECO: [llength $resized] cells resized, [llength $nets] nets routed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
set elapsed [expr {[clock seconds] - $start}]
puts [format "Elapsed time: %d:%02d:%02d\[h:\]min:sec." [expr {$elapsed / 3600}] [expr {$elapsed / 60 % 60}] \
  [expr {$elapsed % 60}]]
