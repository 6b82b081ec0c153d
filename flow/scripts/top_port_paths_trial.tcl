# Trial of the port path repeaters on the global routing database
#
# Lays the repeaters of the port paths to tiles under 0 ps again
# (top_port_paths.tcl) on 5_1_grt.odb, without routing, and reports those
# paths on placement estimates before and after at SS and FF. Nothing is
# written back. TOP_PORT_PATH_SPACING sets the spacing in um.

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
estimate_parasitics -placement
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(FLOW_SCRIPTS)/top_port_paths.tcl

set block [ord::get_db_block]
set paths [port_paths_find 0.0]
if {[llength $paths] == 0} {
  error "port path trial: no port path to a tile under 0 ps"
}
proc report_port_paths {paths when} {
  foreach path $paths {
    set end [lindex $path 2]
    foreach {corner check} {SS max FF min} {
      set path_end [find_timing_paths -to [get_pins $end] -path_delay $check -corner $corner]
      puts [format "Port path trial %s: %s %s %s slack %.1f ps" $when $end $corner $check \
        [get_property $path_end slack]]
    }
  }
}
report_port_paths $paths before
set existing {}
foreach instance [$block getInsts] {
  dict set existing [$instance getName] 1
}
set added [port_paths_rebuffer [port_paths_take_out $paths] BUFx16f_ASAP7_75t_SL $::env(TOP_PORT_PATH_SPACING)]
set locked {}
foreach instance [$block getInsts] {
  if {[dict exists $existing [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
estimate_parasitics -placement
report_port_paths $paths "after ($added buffers, about $::env(TOP_PORT_PATH_SPACING) um apart)"
