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

# Every timing decision is made on the placement estimate of a session of its
# own (eco/drive_estimate.tcl): on run U's routed database, with the
# incremental global routing open, this session's estimate gave the wire from
# each driver to its pin buffer no load (28.5 ps at every buffer input), and
# insert_buffer stopped with EST-0104 once an estimate had been made here,
# before global_route -start_incremental or after it.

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

# Time the new cells on the placement estimate in a session of its own
# (eco/drive_estimate.tcl), in one of its modes; returns its dictionary
proc estimate {mode} {
  set work $::env(RESULTS_DIR)
  write_db $work/6_0_drive_estimate.odb
  set file $::env(OBJECTS_DIR)/drive_estimate_$mode.txt
  file delete -force $file
  set log $::env(LOG_DIR)/6_0_drive_estimate_$mode.log
  set command [list env ECO_ESTIMATE_MODE=$mode ECO_ESTIMATE_FILE=$file ECO_ESTIMATE_LOAD=$::test_load \
    ECO_ESTIMATE_SIZES=$::sizes ECO_ESTIMATE_TARGET=$::pin_slew_target \
    openroad -exit -no_init -no_splash -threads [ord::thread_count] \
    $::env(PROJECT_ROOT)/eco/drive_estimate.tcl]
  if {[catch {exec {*}$command >& $log} message]} {
    error "the estimate session ($mode) failed, see $log: $message"
  }
  set channel [open $file r]
  set result [read $channel]
  close $channel
  file delete $work/6_0_drive_estimate.odb
  return $result
}

# Size each pin buffer for the test load at the slow corner
set sizing [dict get [estimate size] sizes]
if {[dict size $sizing] != [llength $ports]} {
  error "the estimate sized [dict size $sizing] pin buffers, not [llength $ports]"
}
foreach {buffer choice} $sizing {
  lassign $choice size slew name
  replace_cell $buffer ${size}_ASAP7_75t_L
  puts [format "Pin buffer %s for %s: %s, %.1f ps with %s fF" $buffer $name $size $slew $test_load]
}
legalize $existing

# Repeat the wire from the old driver to each new cell where the cell's input
# is over its slew target, in the free row nearest to the middle
set repeaters 0
for {set round 1} {1} {incr round} {
  set inputs [dict get [estimate target] inputs]
  if {[dict size $inputs] != [llength $ports] + $repeaters} {
    error "the estimate timed [dict size $inputs] new cells, not [expr {[llength $ports] + $repeaters}]"
  }
  set added 0
  foreach {cell slew} $inputs {
    if {$slew <= $input_slew_target} {
      continue
    }
    if {$round > 3} {
      error [format "%s/A is still at %.1f ps after three rounds of repeaters" $cell $slew]
    }
    set input [get_pins $cell/A]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set driver_instance [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [box_centre [$driver_instance getBBox]] x0 y0
    lassign [box_centre [[$block findInst $cell] getBBox]] x1 y1
    set location [nearest_free [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set repeater [get_full_name [insert_buffer -buffer_cell $repeater_cell -load_pins $input -location $location \
      -buffer_name pin_repeater_$repeaters -net_name pin_repeater_net_$repeaters]]
    puts [format "Repeater %s before %s: %.1f ps at its input, placed at (%.1f, %.1f)" \
      $repeater $cell $slew {*}$location]
    incr repeaters
    incr added
  }
  if {$added == 0} {
    break
  }
  legalize $existing
}

# Keep the new cells' pins clear of the held clock wires on M2. The router
# reaches a cell's M1 pins from M2, and clock nets are never laid again
# (eco/route_changed.tcl), so a pin under a clock wire on M2 can be left with
# no access point but one on that wire, and its new wire then shorts the
# clock. A new cell with a signal pin under such a wire is moved: a placement
# blockage over the wire's span in the cell's row, as wide again as the cell
# on either side, stands for one legalization and then goes.
proc clock_wires_m2 {} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![route_changed_guarded $net] || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M2"} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
        }
      }
    }
  }
  return $shapes
}

# New cells with a signal pin under a clock wire on M2, as a list of
# {instance clock-shape}
proc pins_under_clock {existing shapes} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[dict exists $existing [$instance getName]]} {
      continue
    }
    foreach iterm [$instance getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x2 > [$box xMin] && $x1 < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} {
          lappend found [list $instance $shape [$iterm getMTerm]]
        }
      }
    }
  }
  return $found
}

proc clear_clock_pins {existing} {
  set block [ord::get_db_block]
  set shapes [clock_wires_m2]
  for {set round 1} {1} {incr round} {
    set found [pins_under_clock $existing $shapes]
    if {[llength $found] == 0} {
      return
    }
    if {$round > 3} {
      error "new cells still have pins under clock wires after three moves: [llength $found]"
    }
    set blockages {}
    foreach item $found {
      lassign $item instance shape mterm
      lassign $shape x1 y1 x2 y2 clock
      set box [$instance getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      puts "Moving [$instance getName] off $clock: its pin [$mterm getName] lies under the clock wire\
        ($x1 $y1 $x2 $y2) on M2"
      lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $width}] [$box yMin] \
        [expr {$x2 + $width}] [$box yMax]]
    }
    legalize $existing
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach item $found {
      set instance [lindex $item 0]
      puts "  [$instance getName] now at [$instance getLocation]"
    }
  }
}
clear_clock_pins $existing

# Report the new cells' pins and the port budgets on the placement estimate,
# after the moves
set target [estimate target]
set worst_input 0
foreach {cell slew} [dict get $target inputs] {
  set worst_input [expr {max($worst_input, $slew)}]
}
set worst_pin 0
foreach {port slew} [dict get $target pins] {
  set worst_pin [expr {max($worst_pin, $slew)}]
}
puts [format "Estimate with %s fF: worst pin transition %.1f ps, worst new cell input %.1f ps" \
  $test_load $worst_pin $worst_input]
set budget [estimate budget]
set setup_worst 1e9
set hold_worst 1e9
foreach {port slack} [dict get $budget setup] {
  set setup_worst [expr {min($setup_worst, $slack)}]
}
foreach {port slack} [dict get $budget hold] {
  set hold_worst [expr {min($hold_worst, $slack)}]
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
