# Top output slew ECO on the filled database
#
# Swap to its SLVT twin the driver of every output port whose transition at
# the pin exceeds TOP_ECO_OUTPUT_SLEW (ps) at SS under the functional
# constraints' loads (5 fF on the soft outputs, 10 fF on the others). The
# constraints put no slew limit on the ports, so neither the flow's repair nor
# sign-off holds them, while the cells that the chip puts behind these pins
# take at most 320 ps (the kit's default_max_transition). The soft outputs'
# BUFx2 drivers sit beside the tiles, up to 160 um of M2 and M3 from the
# notch: run Q read 331.1 ps at soft_data[484] with 5 fF at SS, and four pins
# over 320 ps. A twin has the same footprint and pins, so the routed wires
# stay as they are and only the final report and the GDS are made again.
# Setup only gains; the swap is kept where output hold at FF keeps
# TOP_ECO_OUTPUT_HOLD_MARGIN (ps).

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Time the functional mode as sign-off reads it, scan_en held low. The loads
# come with the constraints, ahead of the first delay calculation, since
# OpenSTA keeps a net's reduced parasitics from that calculation.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

set limit $::env(TOP_ECO_OUTPUT_SLEW)
set hold_margin $::env(TOP_ECO_OUTPUT_HOLD_MARGIN)
set db [ord::get_db]
if {"SS" ni $::env(CORNERS) || "FF" ni $::env(CORNERS)} {
  puts "Error: the output slew ECO needs the corners SS and FF, not $::env(CORNERS)"
  exit 1
}

# Worst transition at a port over both corners, the slow one's, in ps
proc port_slew {port} {
  return [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
}

# Worst hold slack at a port at FF, in ps
proc port_hold {port} {
  set paths [find_timing_paths -path_delay min -to $port -corner FF -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swapped 0
set kept 0
set worst_before 0
set worst_after 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set slew [port_slew $port]
  set worst_before [expr {max($worst_before, $slew)}]
  if {$slew <= $limit} {
    set worst_after [expr {max($worst_after, $slew)}]
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "Error: output $name has [llength $drivers] drivers"
    exit 1
  }
  set instance [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
  set master [[$instance getMaster] getName]
  set twin_master NULL
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    set twin_master [$db findMaster $twin]
  }
  if {$twin_master eq "NULL"} {
    puts [format "Output ECO: %s %.1f ps, driver %s (%s) has no SLVT twin" $name $slew [$instance getName] $master]
    incr kept
    set worst_after [expr {max($worst_after, $slew)}]
    continue
  }
  set original [$instance getMaster]
  $instance swapMaster $twin_master
  set new_slew [port_slew $port]
  set hold [port_hold $port]
  if {$hold < $hold_margin || $new_slew >= $slew} {
    $instance swapMaster $original
    puts [format "Output ECO: %s %.1f ps, %s kept (SLVT: %.1f ps, hold %.1f ps at FF)" \
      $name $slew [$instance getName] $new_slew $hold]
    incr kept
    set worst_after [expr {max($worst_after, $slew)}]
    continue
  }
  puts [format "Output ECO: %s %.1f -> %.1f ps, %s to SLVT, hold %.1f ps at FF" \
    $name $slew $new_slew [$instance getName] $hold]
  incr swapped
  set worst_after [expr {max($worst_after, $new_slew)}]
}

puts [format "After the ECO: %d output drivers to SLVT, %d kept; worst output transition at SS %.1f -> %.1f ps (limit %s ps)" \
  $swapped $kept $worst_before $worst_after $limit]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
