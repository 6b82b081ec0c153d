# Top port and clock ECO on the filled database
#
# Buffer every output port that logic drives directly, put a buffer in front
# of the output buffer of every output port that misses hold at FF by the
# margin, and split every clock wire to a register that runs farther than
# TOP_ECO_CLOCK_REACH from its buffer. Run O left the gated scan outputs unbuffered (buffer_ports
# passes by ports whose driver is held constant by case analysis in the
# functional mode), and extraction took up to 7.9 ps from the soft outputs of
# u_tile_0, whose hold the repair after global routing had left at +5 ps.
# The tree builder left u_lms.beat_position[7][1] 92 um from its leaf buffer
# (106 ps of clock slew at TT). Only the changed nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx2_ASAP7_75t_L
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Return the net of a port, and the output pin that drives a net
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  get_nets [[$bterm getNet] getName]
}

proc net_driver {net} {
  get_pins -of_objects $net -filter "direction == output"
}

# Return the location of an instance in microns
proc instance_location {instance} {
  lassign [$instance getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Find the ports that logic drives
set unbuffered {}
foreach port [get_ports -filter "direction == output"] {
  set driver [net_driver [port_net $port]]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    lappend unbuffered $port
  }
}

# Find the output buffers of ports under the hold margin
set late {}
set ends [find_timing_paths -path_delay min -to [get_ports -filter "direction == output"] \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
foreach path_end $ends {
  set port [get_property $path_end endpoint]
  set driver [net_driver [port_net $port]]
  set cell [get_cells -of_objects $driver]
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer] && [lsearch -exact $late $cell] < 0} {
    lappend late $cell
  }
}
puts "Ports driven by logic: [llength $unbuffered]; output buffers under $hold_margin ps of hold: [llength $late]"

# Find the register clock pins far from the buffer that drives them
set reach $::env(TOP_ECO_CLOCK_REACH)
set far {}
foreach register [all_registers -edge_triggered -cells] {
  set instance [sta::sta_to_db_inst $register]
  foreach pin [get_pins -of_objects $register -filter "is_clock"] {
    set net [[$instance findITerm [get_property $pin lib_pin_name]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [$instance getLocation] x y
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $reach} {
        lappend far [list $pin [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
      }
    }
  }
}
puts "Register clock pins over $reach um from their clock buffer: [llength $far]"

global_route -start_incremental
remove_fillers
set existing {}
foreach instance [$block getInsts] {
  dict set existing [$instance getName] 1
}

# Buffer each port beside its pin
set count 0
foreach port $unbuffered {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [port_net $port]
  insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] \
    -buffer_name port_buffer_$count -net_name port_buffer_net_$count
  incr count
}

# Delay each late output buffer's input by one buffer beside it
set delayed 0
foreach cell $late {
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  set location [instance_location [sta::sta_to_db_inst $cell]]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
    -buffer_name port_hold_$delayed -net_name port_hold_net_$delayed
  incr delayed
}

# Split each long clock wire at its middle with a clock buffer
set split 0
foreach item $far {
  lassign $item pin x y
  puts "Clock buffer for [get_full_name $pin] at ($x, $y)"
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pin -location [list $x $y] \
    -buffer_name clock_reach_$split -net_name clock_reach_net_$split
  incr split
}

# Legalize the new cells only
set added {}
set moved {}
foreach instance [$block getInsts] {
  if {![dict exists $existing [$instance getName]]} {
    lappend added $instance
  } elseif {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend moved $instance
  }
}
puts "New cells: [llength $added]"
detailed_placement
foreach instance $moved {
  $instance setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect

# Route the changed nets again
set nets {}
foreach instance $added {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [dict size $nets]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_ports_drc.rpt -verbose 1
puts "After the ECO: $count port buffers, $delayed hold buffers, $split clock buffers"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
