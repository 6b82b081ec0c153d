# Top setup ECO on the filled database
#
# Swap the cells of every path that misses setup at SS, or keeps less than
# TOP_ECO_SETUP_MARGIN, to their SLVT twins. Paths that end on a tile's input
# pin are held to TOP_ECO_TILE_MARGIN instead: the tile's timing view gives
# each input one scalar setup time, taken at no input slew and without the
# derates on the tile's own clock tree, and flat timing of run O read the
# coefficient broadcast into u_tile_15 at -57.9 ps where the view gave
# +11.3 ps at SS, with 137.7 ps of slew at the tile's pin. A twin has the same footprint
# and pins, so the routed wires stay as they are and only the final report
# and the GDS are made again. Registers and clock cells keep their
# threshold voltage, so the clock tree and the hold of other paths from the
# same registers do not move. Drivers over the slew limit at SS are swapped
# too (top_eco_slew.tcl). Parasitics come from the final report's SPEF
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
set tile_margin $::env(TOP_ECO_TILE_MARGIN)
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
  set ends [find_timing_paths -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max [expr {max($margin, $tile_margin)}]]
  set swapped 0
  set taken 0
  foreach path_end $ends {
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set on_tile [expr {![catch {get_cells -of_objects $end} cell] && $cell ne ""
      && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]}]
    if {$slack >= ($on_tile ? $tile_margin : $margin)} {
      continue
    }
    incr taken
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
        continue
      }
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
  puts "Setup ECO round $round: $taken endpoints under $margin ps (tile pins $tile_margin ps), $swapped cells swapped to SLVT"
  incr swapped_total $swapped
  if {$swapped == 0} {
    break
  }
}

puts "After the ECO: $swapped_total cells swapped"

# Swap the drivers over the slew limit to their SLVT twins as well: with the
# tile's views carrying their wires, each tile input shows its wire's load,
# and run P's driver of u_tile_5/win_data[45] (place31059, a BUFx2)
# then read 324.8 ps at SS against 320
source $::env(FLOW_SCRIPTS)/top_eco_slew.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
