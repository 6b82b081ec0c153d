# Top port and clock ECO on the filled database
#
# Balance the clock trunk (top_eco_clock.tcl), buffer every output port that
# logic drives directly, delay every data pin and output port that keeps less
# than TOP_ECO_HOLD_MARGIN of hold, and split every clock wire to a register
# that runs farther than TOP_ECO_CLOCK_REACH from its buffer; then route the
# changed nets. Run O left the gated scan outputs unbuffered (buffer_ports
# passes by ports whose driver is held constant by case analysis in the
# functional mode), its upper-left tiles clocked about 60 ps early at SS, so
# that the soft outputs of u_tile_0 missed hold by up to 2.9 ps at FF, and
# u_lms.beat_position[7][1] 92 um from its leaf buffer (106 ps of clock slew
# at TT).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/top_eco_clock.tcl
source $::env(FLOW_SCRIPTS)/top_port_paths.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx2_ASAP7_75t_L
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find the strings of repeaters from an input port to a tile pin that keep
# less than TOP_ECO_PORT_PATH_MARGIN of setup, on the extracted wires
set port_paths [port_paths_find $::env(TOP_ECO_PORT_PATH_MARGIN)]

# Choose the delay stages of the trunk balance before routing is opened, since
# the trial stages are taken out again
# TOP_ECO_CLOCK_BALANCE=0 leaves the trunk as it is
set balance [expr {![info exists ::env(TOP_ECO_CLOCK_BALANCE)] || $::env(TOP_ECO_CLOCK_BALANCE)}]
set stages 0
if {$balance} {
  clock_eco_setup
  clock_eco_report "before the ECO"
  set stages [clock_eco_stages]
}

# Take out the old repeaters of those port paths and their wires while the
# incremental global routing is closed
set port_paths [port_paths_take_out $port_paths]

global_route -start_incremental
remove_fillers
set existing {}
foreach instance [$block getInsts] {
  dict set existing [$instance getName] 1
}
if {$balance} {
  clock_eco_insert $stages
  clock_eco_swap
  clock_eco_report "after the ECO"
}

# Read the constraints again, so that the port budgets count from the
# register nearest the new mean, as sign-off reads them
read_sdc $::env(TOP_SDC_FILE)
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

# Find the register clock pins far from the buffer that drives them
set reach $::env(TOP_ECO_CLOCK_REACH)
set far {}
foreach register [all_registers -edge_triggered -cells] {
  set instance [sta::sta_to_db_inst $register]
  if {[[$instance getMaster] isBlock]} {
    continue
  }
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

# Split each long clock wire at its middle with a clock buffer
set split 0
foreach item $far {
  lassign $item pin x y
  puts "Clock buffer for [get_full_name $pin] at ($x, $y)"
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $pin -location [list $x $y] \
    -buffer_name clock_reach_$split -net_name clock_reach_net_$split
  incr split
}

# The new wires carry no parasitics until the final report's extraction:
# the searches below see their pins' load only
# Find the pins under the hold margin: the output buffers of ports, the data
# pins of registers whose setup slack leaves room for a buffer, and the input
# pins of tiles under TOP_ECO_TILE_HOLD_MARGIN. The tile's timing view gives
# each input one scalar hold time, taken without the derates (write_timing_model
# sets them aside) and at no slew on the tile's pins. On the scan link into
# u_tile_8 of run P that view, written with its extracted wires, asks 121.7 ps
# at FF where flat timing reads 127.9 ps (the views of runs O and P were
# written without wires and asked 95.7 ps); a tile pin is delayed only where
# its setup slack keeps the tile pins' setup margin of the setup ECO.
set tile_hold_margin $::env(TOP_ECO_TILE_HOLD_MARGIN)
set tile_setup_floor [expr {$::env(TOP_ECO_TILE_MARGIN) + 30.0}]
set late {}
set pins {}
set tile_pins {}
# Read every path end before any other query, which can update the timing
# and leave the path ends behind
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
foreach item $ends {
  lassign $item name slack
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports $name]
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    if {$slack >= $hold_margin} {
      continue
    }
    set driver [net_driver [port_net $end]]
    set cell [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer] && [lsearch -exact $late $cell] < 0} {
      lappend late $cell
    }
    continue
  }
  set setup [get_property $end slack_max]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] isBlock]} {
    continue
  }
  if {$slack >= $hold_margin} {
    continue
  }
  if {$setup ne "INF" && $setup < 30.0} {
    puts "Hold ECO: [get_full_name $end] kept, setup slack $setup ps"
    continue
  }
  lappend pins $end
}

# Every tile input pin, against its own margin, but for the ends of the port
# paths whose repeaters are laid again below: their buffers are out at this
# point, so their hold reads as a bare wire from the port (run Z:
# u_tile_14/scan_in at -38.5 ps), and the trial of the new repeaters read
# +213 ps of hold at FF there
set relaid_ends [lmap path $port_paths {lindex $path 2}]
foreach tile [get_cells -filter "ref_name == eq_tile" *] {
  foreach end [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_full_name $end] in $relaid_ends} {
      puts "Hold ECO: [get_full_name $end] left to the port path repeaters"
      continue
    }
    set slack [get_property $end slack_min]
    if {$slack eq "INF" || $slack >= $tile_hold_margin || [get_property $end is_clock]} {
      continue
    }
    set setup [get_property $end slack_max]
    if {$setup ne "INF" && $setup < $tile_setup_floor} {
      puts [format "Hold ECO: %s kept at %.1f ps, setup slack %.1f ps" [get_full_name $end] $slack $setup]
      continue
    }
    set count [expr {min(4, int(ceil(($tile_hold_margin - $slack) / 12.0)))}]
    puts [format "Hold ECO: %s at %.1f ps takes %d buffers" [get_full_name $end] $slack $count]
    lappend tile_pins [list $end $count]
  }
}
puts "Ports driven by logic: [llength $unbuffered]; under $hold_margin ps of hold: [llength $late] output buffers, [llength $pins] register pins; tile pins under $tile_hold_margin ps: [llength $tile_pins]"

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

# Delay each register pin under the margin by one buffer beside it
foreach pin $pins {
  set location [instance_location [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
    -buffer_name pin_hold_$delayed -net_name pin_hold_net_$delayed
  incr delayed
}

# Delay each tile pin under its margin by a chain of buffers beside the pin
foreach item $tile_pins {
  lassign $item pin chain
  set cell [get_cells -of_objects $pin]
  set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  for {set index 0} {$index < $chain} {incr index} {
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
      -buffer_name pin_hold_$delayed -net_name pin_hold_net_$delayed
    incr delayed
  }
}

# Lay the repeaters of those port paths again, evenly along a shortest way
# through the rows
set port_path_buffers [port_paths_rebuffer $port_paths BUFx16f_ASAP7_75t_SL $::env(TOP_ECO_PORT_PATH_SPACING)]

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
global_connect

# Route the changed nets again
set nets {}
foreach instance $added {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# Nets named in TOP_ECO_REROUTE_NETS lose their wires and their non-default
# rule as well, and are routed again from their guides. Two rounds on run P
# stopped at the end of detailed routing on the clk net (DRT-0206, a pin not
# reached): its 1.6 um from the M4 port pin to the root buffer's M1 pin at the
# die's edge carries the tree's double width and spacing, and the repair of
# a neighbour left it ending on M1 short of the pin
if {[info exists ::env(TOP_ECO_REROUTE_NETS)]} {
  foreach name $::env(TOP_ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to route again"
    }
    $net setNonDefaultRule NULL
    dict set nets $name $net
  }
}
# The nets of the cells beside each new cell are routed again too, those of
# up to TOP_ECO_NEIGHBOUR_PINS pins without a non-default rule. Run Y's
# first round stopped in the router's third pass on a pin of an untouched
# register that had lost its access (DRT-1231,
# u_regbank.stage_y[6]$_SDFFCE_PN0P_/SI), after 1 h 20 min; the router
# computes access again only for the pins of nets that it routes anew.
set halo [expr {round($::env(TOP_ECO_NEIGHBOUR_HALO) * $dbu)}]
set boxes {}
foreach instance $added {
  set box [$instance getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set neighbour_nets 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] || [[$instance getMaster] isFiller]} {
    continue
  }
  set box [$instance getBBox]
  set near 0
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $nets [$net getName]]
      || [$net getNonDefaultRule] ne "NULL"
      || [llength [$net getITerms]] + [llength [$net getBTerms]] > $::env(TOP_ECO_NEIGHBOUR_PINS)} {
      continue
    }
    dict set nets [$net getName] $net
    incr neighbour_nets
  }
}
puts "Nets of cells within $::env(TOP_ECO_NEIGHBOUR_HALO) um of a new cell: $neighbour_nets"

# Nets of the pins that stopped the router before are routed again as well
# (names as the database holds them, brackets escaped). The second pin
# stopped run Y's next routing of this stage 95 minutes in (DRT-1231, net
# net35005), before the retry below routed its net anew.
set reroute_pins {
  {u_regbank.stage_y\[6\]$_SDFFCE_PN0P_/SI}
  {u_correlator.preamble_x\[96\]$_SDFFCE_PN0P_/SE}
}
proc pin_net {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set instance [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$instance eq "NULL"} {
    error "no instance for pin $name"
  }
  set iterm [$instance findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on pin $name"
  }
  return [$iterm getNet]
}
foreach name $reroute_pins {
  set net [pin_net $name]
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [dict size $nets]"
global_route -end_incremental

# Should the router still stop on a pin without access, the pin's net loses
# its wires and the routing starts again, at most twice
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_ports_drc.rpt -verbose 1} message]} {
    break
  }
  # The error carries only its code; the pin is in the log
  set pin ""
  if {[string match *DRT-1231* $message]} {
    set stream [open $::env(LOG_DIR)/6_0_eco_ports.log]
    set text [read $stream]
    close $stream
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set pin $name
    }
  }
  if {$attempt > 2 || $pin eq ""} {
    error $message
  }
  set net [pin_net $pin]
  puts "Routing stopped on $pin without access: net [$net getName] loses its wires, attempt [expr {$attempt + 1}]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Fill after routing, as the flow's own stages do. The router's course did
# not depend on it: with the fill placed after, a round on run P began from
# the same 143 spacing violations a tenth of the way through the die as with
# the fill placed before, and stopped on the clk net the same way (DRT-0206)
filler_placement $::env(FILL_CELLS)
global_connect
puts "After the ECO: $stages trunk delay stages, $count port buffers, $delayed hold buffers, $split clock buffers, $port_path_buffers port path repeaters"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
