# Top stage report

set source $::env(TOP_REPORT_SOURCE)
set stage [string index $source 0]
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl

# Estimate or extract parasitics for the stage
if { $source eq "5_1_grt" } {
  estimate_parasitics -global_routing
  set parasitics "global routing"
} elseif { $stage >= 5 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${source}_report.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} else {
  if { $stage >= 4 } {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
  set parasitics "placement"
}

# Time the functional mode as sign-off reads it, scan_en held low
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built [expr { $stage >= 4 }]
read_sdc $::env(TOP_SDC_FILE)

puts "Timing of $source, $parasitics parasitics, clocks [expr { $stage >= 4 ? {propagated} : {ideal} }]"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# List the worst setup and hold endpoints with their logic depth
foreach {check count} {max 20 min 10} {
  puts [format "%-5s %-8s %-6s %-50s %s" check slack levels startpoint endpoint]
  foreach path [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1] {
    set levels -1
    foreach point [get_property $path points] {
      if { [get_property [get_property $point pin] direction] eq "output" } {
        incr levels
      }
    }
    puts [format "%-5s %-8.1f %-6d %-50s %s" $check [get_property $path slack] $levels \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Summarize clock arrivals at the top's registers and at the tile clock pins
# Each tile adds its own insertion delay to the arrival at its clock pin. A
# register's arrival is the middle of its early and late arrival.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
if { $stage >= 4 } {
  foreach clock {clk reg_clk} {
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    puts [format "%s register arrival late %.1f to %.1f (mean %.1f), early %.1f to %.1f, %d registers" \
      $clock [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [expr { [tcl::mathop::+ {*}$late] / [llength $late] }] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [llength $late]]
  }
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == eq_tile" *] -filter "name == clk"]
  set late [lmap pin $tile_pins { get_property $pin arrival_max_rise }]
  set early [lmap pin $tile_pins { get_property $pin arrival_min_rise }]
  puts [format "tile clock pins late %.1f to %.1f, early %.1f to %.1f, %d pins" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [llength $late]]

  # Compare the port registers with the mean of every clk register, counting
  # each tile's registers at its pin's arrival plus the tile's mean insertion
  if { [llength $::env(CORNERS)] == 1 && [info exists ::env(TILE_INSERTION_$::env(CORNERS))] } {
    set insertion $::env(TILE_INSERTION_$::env(CORNERS))
    set top_pins [get_pins -of_objects [get_cells [all_registers -cells -clock clk -edge_triggered] \
      -filter "ref_name != eq_tile"] -filter "is_clock"]
    set top_times [lmap pin $top_pins { arrival $pin }]
    set tile_times [lmap pin $tile_pins { expr { [arrival $pin] + $insertion } }]
    set tile_registers $::env(TILE_REGISTERS)
    set overall [expr { ([tcl::mathop::+ {*}$top_times] + $tile_registers * [tcl::mathop::+ {*}$tile_times]) \
      / ([llength $top_times] + $tile_registers * [llength $tile_times]) }]
    set port_pins [get_pins -of_objects [get_cells [all_registers -cells -clock clk -edge_triggered] \
      -filter "full_name =~ u_distributor.a_*"] -filter "is_clock"]
    set port_times [lmap pin $port_pins { arrival $pin }]
    puts [format "%s mean register arrival %.1f: top registers %.1f to %.1f (mean %.1f), tile registers at mean insertion %.1f to %.1f" \
      $::env(CORNERS) $overall [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] [mean $top_times] \
      [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times]]
    puts [format "%s rx_ port registers %.1f to %.1f, %d registers, worst %+.1f ps from the mean" \
      $::env(CORNERS) [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] [llength $port_times] \
      [expr { abs([tcl::mathfunc::min {*}$port_times] - $overall) > abs([tcl::mathfunc::max {*}$port_times] - $overall) \
        ? [tcl::mathfunc::min {*}$port_times] - $overall : [tcl::mathfunc::max {*}$port_times] - $overall }]]
  }
}

# Count the top's own cells
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set total 0
set slvt 0
set fill 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    continue
  }
  if { [string match FILL* $name] || [string match DECAP* $name] } {
    incr fill
    continue
  }
  incr total
  if { [string match *_SL $name] } {
    incr slvt
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns }]
}
puts [format "Top cells %d (fill %d aside), %.1f um2, SLVT %d (%.1f%%)" \
  $total $fill $cell_area $slvt [expr { 100.0 * $slvt / $total }]]
