# Power breakdown by instance

# Liberty gives timing groups from output ports in some cells, warned on every read
suppress_msg 1212

# read the kit and both levels as the power run does
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design mothwort_eq

set top [sta::top_instance]
set leaves [sta::network_leaf_instances]
set tiles [get_cells -filter "ref_name == eq_tile" *]
puts "Linked mothwort_eq with [llength $tiles] tiles and [llength $leaves] leaf cells"
if {[llength $tiles] != 16} {
  puts "Error: expected 16 eq_tile instances"
  exit 1
}
foreach instance $leaves {
  if {[$instance liberty_cell] eq "NULL"} {
    puts "Error: no Liberty cell for [get_full_name $instance]"
    exit 1
  }
}

# read the top's parasitics, then each tile's under its instance
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# read the constraints of the built tree and the workload's activity
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Units of registers by name, first match wins
set tile_register_units {
  u_filter_x.* "filter x"
  u_filter_y.* "filter y"
  coef_q* "coefficient register"
  window_* "window register"
  soft_* "soft output register"
  err_sign* "slicer and error"
  product_* "valid pipeline and reset"
  partial_* "valid pipeline and reset"
  reset_n_q* "valid pipeline and reset"
}
set top_register_units {
  u_distributor.* "distributor and sample bus"
  u_lms.coef_data* "coefficient broadcast"
  u_lms.* "LMS engine"
  u_correlator.* "correlator"
  u_inverter.* "inverter"
  u_regport.* "register port and bank"
  u_regbank.* "register port and bank"
  u_*reset*.* "resets"
}

# Units of tile pins as seen from the top
set tile_pin_units {
  win_* "distributor and sample bus"
  coef_* "coefficient broadcast"
  err_* "LMS engine"
  rst_n "resets"
  * "ports and buffers"
}

set port_unit "ports and buffers"
set clock_unit "clock network"

# Match a name against pattern and unit pairs
proc match_unit {name patterns} {
  foreach {pattern unit} $patterns {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# List the pins of an instance or a net
proc pins_of {object} {
  set pins {}
  set iterator [$object pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Tell whether a net reaches a port of its level
proc has_port {net} {
  set iterator [$net term_iterator]
  set found [$iterator has_next]
  $iterator finish
  return $found
}

# Sort a cell into clock, register or logic as OpenSTA groups its power
proc cell_kind {instance} {
  set clock 0
  set data 0
  set register 0
  foreach pin [pins_of $instance] {
    if {[$pin is_driver]} {
      if {[sta::is_clock $pin]} {
        set clock 1
      } else {
        set data 1
      }
    }
    if {[$pin is_load] && [get_property $pin is_register_clock]} {
      set register 1
    }
  }
  if {$clock && !$data} {
    return clock
  }
  if {$register} {
    return register
  }
  set cell [$instance liberty_cell]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return repeater
  }
  return logic
}

# Give the endpoints of a cell's fan-out as unit and name pairs. Repeaters
# and logic are followed, registers end it at a data pin, and ports and tile
# pins end it with their own unit. Scan pins are left out.
proc fanout_endpoints {instance} {
  global kind unit endpoints tile_pin_units port_unit
  if {[info exists endpoints($instance)]} {
    return $endpoints($instance)
  }
  set endpoints($instance) {}
  set found {}
  foreach pin [pins_of $instance] {
    if {![$pin is_driver] || [set net [$pin net]] eq "NULL"} {
      continue
    }
    if {[has_port $net]} {
      lappend found [list $port_unit [get_full_name $net]]
    }
    foreach load [pins_of $net] {
      if {[$load is_hierarchical]} {
        if {[get_property $load direction] eq "input"} {
          lappend found [list [match_unit [$load port_name] $tile_pin_units] [get_full_name $load]]
        }
        continue
      }
      if {![$load is_load]} {
        continue
      }
      set other [$load instance]
      switch $kind($other) {
        register {
          if {![get_property $load is_register_clock] && [$load port_name] ni {SE SI}} {
            lappend found [list $unit($other) $other]
          }
        }
        repeater -
        logic {
          lappend found {*}[fanout_endpoints $other]
        }
      }
    }
  }
  set endpoints($instance) [lsort -unique $found]
}

# Give the start points of a cell's fan-in the same way
proc fanin_starts {instance} {
  global kind unit starts tile_pin_units port_unit
  if {[info exists starts($instance)]} {
    return $starts($instance)
  }
  set starts($instance) {}
  set found {}
  foreach pin [pins_of $instance] {
    if {![$pin is_load] || [set net [$pin net]] eq "NULL"} {
      continue
    }
    if {[has_port $net]} {
      lappend found [list $port_unit [get_full_name $net]]
    }
    foreach driver [pins_of $net] {
      if {[$driver is_hierarchical]} {
        if {[get_property $driver direction] eq "output"} {
          lappend found [list [match_unit [$driver port_name] $tile_pin_units] [get_full_name $driver]]
        }
        continue
      }
      if {![$driver is_driver]} {
        continue
      }
      set other [$driver instance]
      switch $kind($other) {
        register {
          lappend found [list $unit($other) $other]
        }
        repeater -
        logic {
          lappend found {*}[fanin_starts $other]
        }
      }
    }
  }
  set starts($instance) [lsort -unique $found]
}

# Take the unit that holds the most of the points, the first by name on a tie
proc majority {points} {
  set counts [dict create]
  foreach point $points {
    dict incr counts [lindex $point 0]
  }
  set best ""
  set most 0
  foreach name [lsort [dict keys $counts]] {
    if {[dict get $counts $name] > $most} {
      set best $name
      set most [dict get $counts $name]
    }
  }
  return $best
}

# Give a repeater the unit of the first cell, register or pin ahead of its chain
proc source_unit {instance} {
  global kind unit tile_pin_units port_unit
  foreach pin [pins_of $instance] {
    if {![$pin is_load] || [set net [$pin net]] eq "NULL"} {
      continue
    }
    foreach driver [pins_of $net] {
      if {[$driver is_hierarchical] && [get_property $driver direction] eq "output"} {
        return [match_unit [$driver port_name] $tile_pin_units]
      }
      if {![$driver is_hierarchical] && [$driver is_driver]} {
        set other [$driver instance]
        if {$kind($other) eq "repeater"} {
          return [source_unit $other]
        }
        return $unit($other)
      }
    }
  }
  return $port_unit
}

# Assign units on one level, the registers by name first, then logic by the
# registers it feeds, then repeaters by their source, or to the ports when
# they lead to ports only
proc assign_units {level cells register_units} {
  global kind unit clock_unit port_unit
  foreach instance $cells {
    set kind($instance) [cell_kind $instance]
  }
  set unmatched 0
  foreach instance $cells {
    switch $kind($instance) {
      clock {
        set unit($instance) $clock_unit
      }
      register {
        set unit($instance) [match_unit [get_name $instance] $register_units]
        if {$unit($instance) eq ""} {
          puts "Error: no unit for register [get_full_name $instance]"
          incr unmatched
        }
      }
    }
  }
  if {$unmatched > 0} {
    exit 1
  }
  set by_fanin 0
  set by_default 0
  foreach instance $cells {
    if {$kind($instance) ne "logic"} {
      continue
    }
    set unit($instance) [majority [fanout_endpoints $instance]]
    if {$unit($instance) eq ""} {
      set unit($instance) [majority [fanin_starts $instance]]
      incr by_fanin
    }
    if {$unit($instance) eq ""} {
      set unit($instance) $port_unit
      incr by_default
    }
  }
  foreach instance $cells {
    if {$kind($instance) ne "repeater"} {
      continue
    }
    set units [lsort -unique [lmap point [fanout_endpoints $instance] {lindex $point 0}]]
    if {$units eq [list $port_unit]} {
      set unit($instance) $port_unit
    } else {
      set unit($instance) [source_unit $instance]
    }
  }
  puts "Units of $level: [llength $cells] cells, $by_fanin logic cells by fan-in, $by_default by default"
}

# assign units on the top's own cells and on the first tile
set top_cells {}
set tile_cells {}
set first_tile [lindex $tiles 0]
foreach instance $leaves {
  set parent [$instance parent]
  if {$parent eq $top} {
    lappend top_cells $instance
  } elseif {$parent eq $first_tile} {
    lappend tile_cells $instance
  }
}
assign_units top $top_cells $top_register_units
assign_units [get_full_name $first_tile] $tile_cells $tile_register_units

# Units of every tile follow the first, since all 16 share one netlist
foreach instance $tile_cells {
  set tile_unit([get_name $instance]) $unit($instance)
  set tile_kind([get_name $instance]) $kind($instance)
}

# read the power of every leaf cell
set scene [sta::cmd_scene]
set level_name($top) top
foreach tile $tiles {
  regexp {(\d+)$} [get_full_name $tile] - index
  set level_name($tile) $index
}
set registers {}
foreach instance $leaves {
  set power($instance) [sta::instance_power $instance $scene]
  set parent [$instance parent]
  if {$parent ne $top} {
    set name [get_name $instance]
    if {![info exists tile_unit($name)]} {
      puts "Error: [get_full_name $instance] is not in [get_full_name $first_tile]"
      exit 1
    }
    set unit($instance) $tile_unit($name)
    set kind($instance) $tile_kind($name)
  }
  if {$kind($instance) eq "register"} {
    lappend registers $instance
  }
}
set design [sta::design_power $scene]
puts "Read the power of [llength $leaves] leaf cells"

# Move the switching power of a clock net to the register clock pins, in the
# share of its load pin capacitance that they hold. Wire capacitance is shared
# in the same proportion.
set leaf_nets 0
set mixed_nets 0
foreach instance $leaves {
  set clock_pin_power($instance) 0.0
  if {$kind($instance) ne "clock"} {
    continue
  }
  set load_capacitance 0.0
  set register_capacitance 0.0
  foreach pin [pins_of $instance] {
    if {![$pin is_driver] || [set net [$pin net]] eq "NULL"} {
      continue
    }
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set load [$iterator next]
      if {![$load is_load] || [$load is_top_level_port]} {
        continue
      }
      set capacitance [[$load liberty_port] capacitance NULL max]
      set load_capacitance [expr {$load_capacitance + $capacitance}]
      if {[get_property $load is_register_clock]} {
        set register_capacitance [expr {$register_capacitance + $capacitance}]
      }
    }
    $iterator finish
  }
  if {$register_capacitance > 0.0} {
    incr leaf_nets
    if {$register_capacitance < $load_capacitance} {
      incr mixed_nets
    }
    set switching [lindex $power($instance) 1]
    set clock_pin_power($instance) [expr {$switching * $register_capacitance / $load_capacitance}]
  }
}
puts "Leaf clock nets: $leaf_nets, of them $mixed_nets with loads other than register clock pins"

# Estimate the clock pin's part of register internal power. OpenSTA gives no
# power per pin, so every data pin of every register is set idle, keeping its
# duty so that the Liberty's when conditions weigh as before, and the
# register's internal power is read again.
set idle_pins {}
foreach instance $registers {
  foreach pin [pins_of $instance] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"
        || [get_property $pin is_register_clock]} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    lappend idle_pins $pin $duty
  }
}

# Set the pins only after every duty is read, since each change makes the
# next read propagate the activity of the whole design again
foreach {pin duty} $idle_pins {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set over 0
foreach instance $registers {
  set clock_pin_power($instance) [lindex [sta::instance_power $instance $scene] 0]
  if {$clock_pin_power($instance) > [lindex $power($instance) 0]} {
    incr over
  }
}
puts "Set [expr {[llength $idle_pins] / 2}] data pins of [llength $registers] registers idle for their clock pin power"
puts "Registers whose clock pin part exceeds their internal power: $over"

# Round to single precision, in which OpenSTA sums its power
proc single {value} {
  binary scan [binary format f $value] f value
  return $value
}

# write one row per leaf cell in mW
set csv [open $::env(BREAKDOWN_CSV) w]
puts $csv "instance,level,master,drive,vt,internal_mw,switching_mw,leakage_mw,total_mw,unit,class,clock_pin_mw"
array set vt_names {L LVT SL SLVT R RVT}
array set class_names {clock "clock network" register register repeater combinational logic combinational}
array set sums {total 0.0 tiles 0.0 clock 0.0 register 0.0 internal 0.0 switching 0.0 leakage 0.0}
foreach instance $leaves {
  set name [get_full_name $instance]
  set master [[$instance liberty_cell] name]
  if {[string first , $name] >= 0 || ![regexp {^.+(x[0-9p]+f?)_ASAP7_75t_(L|SL|R)$} $master - drive vt]} {
    puts "Error: cannot write $name of $master"
    exit 1
  }
  lassign $power($instance) internal switching leakage total
  set class $class_names($kind($instance))
  puts $csv [format "%s,%s,%s,%s,%s,%.6e,%.6e,%.6e,%.6e,%s,%s,%.6e" $name $level_name([$instance parent]) \
    $master $drive $vt_names($vt) [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$total * 1e3}] $unit($instance) $class [expr {$clock_pin_power($instance) * 1e3}]]

  # sum in double precision, and in single precision as OpenSTA does
  set sums(total) [expr {$sums(total) + $total}]
  if {[$instance parent] ne $top} {
    set sums(tiles) [expr {$sums(tiles) + $total}]
  }
  if {$kind($instance) in {clock register}} {
    set sums($kind($instance)) [expr {$sums($kind($instance)) + $total}]
  }
  foreach part {internal switching leakage} {
    set sums($part) [single [expr {$sums($part) + [set $part]}]]
  }
}
close $csv
puts "Wrote $::env(BREAKDOWN_CSV)"

# OpenSTA adds the power of every cell to a single-precision sum, which drops
# much of the power of small cells once the sum has grown. Check that sum
# against the power run, and report the rest in double precision.
set single_total [single [expr {[single [expr {$sums(internal) + $sums(switching)}]] + $sums(leakage)}]]
puts [format "Sum of the cells %.4f mW, in single precision %.4f mW" [expr {$sums(total) * 1e3}] \
  [expr {$single_total * 1e3}]]
set checks [list \
  "OpenSTA total" [expr {$single_total * 1e3}] [expr {[lindex $design 3] * 1e3}] \
  "power run total" [expr {$single_total * 1e3}] $::env(POWER_REFERENCE_TOTAL) \
  "power run tiles" [expr {$sums(tiles) * 1e3}] $::env(POWER_REFERENCE_TILES) \
  "sequential group" [expr {$sums(register) * 1e3}] [expr {[lindex $design 7] * 1e3}] \
  "clock group" [expr {$sums(clock) * 1e3}] [expr {[lindex $design 15] * 1e3}]]
set failed 0
foreach {what sum reference} $checks {
  set verdict pass
  if {abs($sum - $reference) > 0.01} {
    set verdict FAIL
    incr failed
  }
  puts [format "Check %-17s %10.4f mW against %10.4f mW  %s" $what $sum $reference $verdict]
}
if {$failed > 0} {
  puts "Error: $failed sums differ by more than 0.01 mW"
  exit 1
}
