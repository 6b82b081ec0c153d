# Read-back of the integration views

set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)

# ASAP7's SIMPLE libraries put timing groups on output pins, which OpenSTA
# warns about once for each, and ignores.
if {[info commands ord::get_db] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# Write the layout facts of the database, and of the abstract as OpenROAD reads it
if {$step eq "layout"} {
  read_db $::env(CHECK_ODB)
  read_lef $views/mothwort_eq.lef
  set block [ord::get_db_block]
  set facts [open $out/layout.tsv w]
  puts $facts "dbu\t[$block getDefUnits]"
  foreach layer [[[ord::get_db] getTech] getLayers] {
    puts $facts "layer\t[$layer getName]\t[$layer getType]"
  }

  # Write the die
  set die [$block getDieArea]
  puts $facts "die_box\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    puts $facts "die_point\t[$point getX]\t[$point getY]"
  }

  # Write the database's pins and obstructions
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $facts [join [list pin odb [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
          [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $facts [join [list obs odb [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }

  # Write the tile instances
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $facts [join [list tile [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }

  # Write the abstract's size, pins and obstructions
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    if {[file rootname [$lib getName]] eq "mothwort_eq"} {
      set master [$lib findMaster mothwort_eq]
    }
  }
  if {$master in {"" NULL}} {
    puts "Error: no mothwort_eq macro read from $views/mothwort_eq.lef"
    exit 1
  }
  puts $facts "size\tlef\t[$master getWidth]\t[$master getHeight]\t[$master getType]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $facts [join [list pin lef [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
          [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $facts [join [list obs lef [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
  }
  close $facts
  puts "Wrote $out/layout.tsv"
  exit 0
}

# Write the worst slack of each path group at one corner, setup and hold
if {$step eq "sdc"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  unset -nocomplain ::env(SCAN_EN_FREE)
  read_sdc $::env(CHECK_SDC)
  set facts [open $::env(CHECK_FACTS) w]
  foreach delay {max min} {
    foreach group [sta::path_group_names] {
      set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
      if {[llength $paths]} {
        puts $facts [join [list group $group $delay [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] \
          [get_full_name [[lindex $paths 0] pin]]] \t]
      }
    }
  }

  # Write the slew at each clock pin and the clock's mean arrival
  if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  foreach clock [all_clocks] {
    set port [get_ports [get_name $clock]]
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    set mean [format %.1f [mean_clock_arrival [get_name $clock]]]
    puts $facts [join [list clock [get_name $clock] [format %.1f $slew] $mean] \t]
  }
  close $facts
  puts "Wrote $::env(CHECK_FACTS) from $::env(CHECK_SDC)"
  exit 0
}

# Read both netlists flat, or the timing model
set corner $::env(CHECK_CORNER)
sta::set_thread_count $::env(CHECK_THREADS)
if {$step eq "flat"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $views/eq_tile.v
  read_verilog $views/mothwort_eq.v
  link_design -no_black_boxes mothwort_eq
  set tiles [get_cells u_tile_*]
  read_spef $views/mothwort_eq.spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $views/eq_tile.spef
  }
  puts "Linked mothwort_eq with [llength $tiles] eq_tile instances, [llength [get_cells -hierarchical *]] instances in all"
} else {
  # The model for late delays, its early twin for early ones
  set lib [dict get {SS slow TT typical FF fast} $corner]
  read_liberty -max $views/mothwort_eq_$lib.lib
  read_liberty -min $views/mothwort_eq_${lib}_early.lib

  # Wrap the model in a module with the top's ports
  set netlist [open $views/mothwort_eq.v]
  set inside 0
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+mothwort_eq\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations $line $direction $range $name
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $netlist
  set names {}
  foreach {line direction range name} $declarations {
    lappend names $name
  }
  set wrapper [open $out/model_$corner.v w]
  puts $wrapper "module handoff_model ([join $names {, }]);"
  foreach {line direction range name} $declarations {
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  mothwort_eq u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out/model_$corner.v
  link_design handoff_model
  puts "Linked the model of $views/mothwort_eq_$lib.lib and its early twin with [llength $names] ports"
}

# Constrain every port from both clocks, without derates, uncertainty or
# drivers. The models hold none of these, so each figure below is a bare path
# delay. Only paths that start and end on one clock are kept.
sta::set_recovery_removal_checks_enabled 1
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk scan_en scan_mode}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_input_delay 0 -clock reg_clk -add_delay $inputs
set_output_delay 0 -clock clk $outputs
set_output_delay 0 -clock reg_clk -add_delay $outputs
set_load 5 [get_ports soft_*]
set_load 10 [get_ports {reg_ack reg_rdata* scan_out*}]

# Drop the hold check from the asynchronous resets, as the functional
# constraints do
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Keep what a port asks of each clock and transition at the port, in ps: the
# setup and hold needed after the clock edge at an input, and the late and
# early arrival after it at an output. One search of each delay and
# transition covers every input, one of each delay every output, and a port
# that these leave out is searched alone.
proc keep {figures path delay transition} {
  if {[get_name [$path target_clk]] ne [get_name [get_property $path startpoint_clock]]} {
    return $figures
  }
  if {$transition eq ""} {
    set port [get_full_name [$path pin]]
    set transition [dict get {^ rise v fall} [$path end_transition]]
    set clock [get_name [get_property $path startpoint_clock]]
    set value [expr {[$path data_arrival_time] * 1e12}]
    set kind [expr {$delay eq "max" ? "late" : "early"}]
  } else {
    set port [get_full_name [get_property $path startpoint]]
    set clock [get_name [$path target_clk]]
    set value [expr {([$path data_arrival_time] - [$path target_clk_delay]) * 1e12}]
    set margin [expr {[$path margin] * 1e12}]
    set value [expr {$delay eq "max" ? $value + $margin : $margin - $value}]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  }
  set key [list $port $kind $clock $transition]
  if {![dict exists $figures $key] || ($kind eq "early" ? $value < [dict get $figures $key] : $value > [dict get $figures $key])} {
    dict set figures $key $value
  }
  return $figures
}

# Search from inputs by their transition, or to outputs
proc search {figures delay side ports count} {
  foreach {option transition} [expr {$side eq "to" ? {-to {}} : {-rise_from rise -fall_from fall}}] {
    foreach path [find_timing_paths -path_delay $delay $option $ports -group_path_count $count -endpoint_path_count 8] {
      set figures [keep $figures $path $delay $transition]
    }
  }
  return $figures
}

set started [clock seconds]
set figures {}
foreach delay {max min} {
  set figures [search $figures $delay from $inputs 10000000]
  set figures [search $figures $delay to $outputs 10000000]
}
set found [lsort -unique [lmap key [dict keys $figures] {lindex $key 0}]]
set alone 0
foreach port [concat $inputs $outputs] {
  if {[get_full_name $port] ni $found} {
    set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach delay {max min} {
      set figures [search $figures $delay $side $port 1]
    }
    incr alone
  }
}
puts "Timed [llength $found] ports together and $alone alone"

set facts [open $out/${step}_$corner.tsv w]
dict for {key value} $figures {
  puts $facts [join [list port {*}$key [format %.2f $value]] \t]
}

# Write the clock's earliest and latest arrival at the registers
if {$step eq "flat"} {
  foreach clock {clk reg_clk} {
    set early ""
    set late ""
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set pin_early [get_property $pin arrival_min_rise]
      set pin_late [get_property $pin arrival_max_rise]
      if {$early eq "" || $pin_early < $early} {
        set early $pin_early
      }
      if {$late eq "" || $pin_late > $late} {
        set late $pin_late
      }
    }
    puts $facts [join [list clock $clock [format %.2f $early] [format %.2f $late]] \t]
  }
}
close $facts
puts "Wrote $out/${step}_$corner.tsv in [expr {[clock seconds] - $started}] s"
