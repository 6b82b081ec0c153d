# Output drive ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/eco/route_changed.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_slew_target $::env(ECO_DRIVE_SLEW)
set input_slew_target $::env(ECO_DRIVE_INPUT_SLEW)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8}
set repeater_cell BUFx4_ASAP7_75t_L
set test_load 10

# Worst transition at a pin or port over both edges, in ps
proc worst_slew {object} {
  expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}
}

# Centre of a box in microns
proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Rows as boxes in microns; the flow cut them around the tiles and their halos
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}]]
}

# Nearest point in a row to a point, with room for a cell of a micron
proc nearest_free {x y} {
  set best ""
  foreach row $::rows {
    lassign $row x0 y0 x1
    set cx [expr {min(max($x, $x0), $x1 - 1.0)}]
    set distance [expr {abs($x - $cx) + abs($y - $y0 - 0.135)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [list $cx $y0]
    }
  }
  return $point
}

# Time the decisions on the placement estimate, made only after the edits,
# since an estimate made before global_route -start_incremental stops
# insert_buffer (EST-0104)

# Open the routing and free the rows
global_route -start_incremental
remove_fillers
set existing {}
foreach instance [$block getInsts] {
  dict set existing [$instance getName] 1
}

# Put a buffer by each output pin, in the free row nearest to it
set ports {}
set index 0
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  set location [nearest_free $pin_x $pin_y]
  set net [get_nets [[$bterm getNet] getName]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "output $name has [llength $driver] drivers"
  }
  set buffer [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location $location \
    -buffer_name pin_drive_$index -net_name pin_drive_net_$index]]
  lappend ports [list $name $buffer [get_full_name $driver] $location]
  incr index
}
puts "Pin buffers: [llength $ports]"

# Legalize the new cells, every start cell locked where it stands
proc legalize {existing} {
  set locked {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$instance getName]] && [$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
}
legalize $existing

# Size each pin buffer for the target load at the slow corner
set_load $test_load [get_ports -filter "direction == output"]
estimate_parasitics -placement
set resized 0
foreach item $ports {
  lassign $item name buffer
  set port [get_ports $name]
  foreach size $sizes {
    replace_cell $buffer ${size}_ASAP7_75t_L
    if {[worst_slew $port] <= $pin_slew_target} {
      break
    }
  }
  puts [format "Pin buffer %s for %s: %s, %.1f ps with %s fF" $buffer $name $size [worst_slew $port] $test_load]
}
legalize $existing
estimate_parasitics -placement

# Repeat the wire from the old driver to each pin buffer where the buffer's
# input is over its slew target, in the free row nearest to the middle
set repeaters 0
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  foreach item $ports {
    lassign $item name buffer
    set input [get_pins $buffer/A]
    set slew [worst_slew $input]
    if {$slew <= $input_slew_target} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set driver_instance [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [box_centre [$driver_instance getBBox]] x0 y0
    lassign [box_centre [[$block findInst $buffer] getBBox]] x1 y1
    set location [nearest_free [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set repeater [get_full_name [insert_buffer -buffer_cell $repeater_cell -load_pins $input -location $location \
      -buffer_name pin_repeater_$repeaters -net_name pin_repeater_net_$repeaters]]
    puts [format "Repeater %s for %s: %.1f ps at %s, placed at (%.1f, %.1f)" \
      $repeater $name $slew $buffer {*}$location]
    incr repeaters
    incr added
  }
  if {$added == 0} {
    break
  }
  legalize $existing
  estimate_parasitics -placement
}

# Report the new cells' pins and the port budgets on the placement estimate
set worst_input 0
set worst_pin 0
foreach item $ports {
  lassign $item name buffer
  set worst_input [expr {max($worst_input, [worst_slew [get_pins $buffer/A]])}]
  set worst_pin [expr {max($worst_pin, [worst_slew [get_ports $name]])}]
}
puts [format "Estimate with %s fF: worst pin transition %.1f ps, worst pin buffer input %.1f ps" \
  $test_load $worst_pin $worst_input]
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
set setup_worst 1e9
set hold_worst 1e9
foreach port [get_ports -filter "direction == output"] {
  set setup_worst [expr {min($setup_worst, [get_property $port slack_max])}]
  set hold_worst [expr {min($hold_worst, [get_property $port slack_min])}]
}
puts [format "Estimate with the budgets: output setup %.1f ps, output hold %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < $setup_margin || $hold_worst < $hold_margin} {
  error "the outputs keep less than the closing margins ($setup_margin ps setup, $hold_margin ps hold)"
}

# Route the nets of the new cells alone, every other wire held unless it
# covers a new pin
set nets {}
foreach instance [$block getInsts] {
  if {[dict exists $existing [$instance getName]]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "Nets to route: [dict size $nets]"
route_changed_nets [dict values $nets] $::env(ECO_ROUTE_MOVABLE)

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
puts "After the ECO: [llength $ports] pin buffers, $repeaters repeaters"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
