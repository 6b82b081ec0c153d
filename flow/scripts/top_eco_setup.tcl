# Top setup ECO on the filled database
#
# Swap the cells of every path that misses setup at SS, or keeps less than
# TOP_ECO_SETUP_MARGIN, to their SLVT twins. A twin has the same footprint
# and pins, so the routed wires stay as they are and only the final report
# and the GDS are made again. Registers and clock cells keep their
# threshold voltage, so the clock tree and the hold of other paths from the
# same registers do not move. Parasitics come from the final report's SPEF
# of the same wires, since extraction here would drop the router's patch
# wires from the database before it is written.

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

# Time the functional mode as sign-off reads it, scan_en held low
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

set margin $::env(TOP_ECO_SETUP_MARGIN)
set db [ord::get_db]
puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Leave the registers and clock gates as they are
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

# Swap the data path cells of the paths under the margin, round by round
set swapped_total 0
for {set round 1} {$round <= 5} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin]
  set swapped 0
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      if {[get_property $pin is_clock]} {
        continue
      }
      if {[dict exists $registers [get_full_name $cell]]} {
        continue
      }
      set instance [sta::sta_to_db_inst $cell]
      set master [[$instance getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
        continue
      }
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} {
        continue
      }
      $instance swapMaster $twin_master
      incr swapped
    }
  }
  puts "Setup ECO round $round: [llength $ends] endpoints under $margin ps, $swapped cells swapped to SLVT"
  incr swapped_total $swapped
  if {$swapped == 0} {
    break
  }
}

puts "After the ECO: $swapped_total cells swapped"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
