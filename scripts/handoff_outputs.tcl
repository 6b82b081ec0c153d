# Output tables of the top's timing model, characterized on the routed layout
#
# write_timing_model takes each output's arrival at the pin with no load
# outside the block, and draws the load tables from the driving cell alone:
# value(C) = arrival(0) + cell(C) - cell(Cnet), with the pin's capacitance set
# to Cnet, the net's own wire and pins. A reader adds Cnet to the outer load,
# so the model counts the outer load at the driver, ahead of the wire. On the
# long soft_data wires (up to 160 um from BUFx2 drivers) the outer load is
# behind several kilo-ohms of wire: in top run P the model came out up to
# 12.5 ps early at FF on 5 fF.
#
# Here each output table is drawn again from flat timing of the extracted
# layout. For each load C on the model's own axis, every output gets C, the
# output nets' parasitics are read again (OpenSTA keeps a net's reduced
# parasitics from its first delay calculation, so a later set_load alone would
# leave the wire's share unchanged), and the late arrival and the slew at each
# pin are taken, rising and falling. The delay tables become
# value(Cnet) + arrival(C) - arrival(0), the transition tables the slew at
# the pin, and the pin's capacitance 0, so that the axis is the load outside
# the block. The early clock to output stays the late one, as the model gives
# only one.

# Write the output nets' parasitics alone, with the whole header and name map
proc handoff_output_spef {spef out names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set ids [dict create]
  set in [open $spef]
  set file [open $out w]
  set head 1
  set keep 0
  set count 0
  while {[gets $in line] >= 0} {
    if {$head} {
      if {[string match {\*D_NET *} $line]} {
        set head 0
      } else {
        if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && [dict exists $wanted $name]} {
          dict set ids $id 1
        }
        puts $file $line
        continue
      }
    }
    if {[string match {\*D_NET *} $line]} {
      set net [lindex [split $line] 1]
      set keep [expr {[dict exists $ids $net] || [dict exists $wanted $net]}]
      incr count $keep
    }
    if {$keep} {
      puts $file $line
    }
  }
  close $in
  close $file
  return $count
}

# Interpolate a table, straight beyond its ends
proc handoff_interpolate {axis values x} {
  set n [llength $axis]
  set i 1
  while {$i < $n - 1 && $x > [lindex $axis $i]} {
    incr i
  }
  set x0 [lindex $axis [expr {$i - 1}]]
  set x1 [lindex $axis $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc handoff_numbers {text} {
  return [lmap value [split [string map {\" "" " " ""} $text] ,] {expr {double($value)}}]
}

# Characterize the outputs of the written model, and write it again
proc handoff_characterize_outputs {lib spef} {
  # Read the model's load axes
  set stream [open $lib]
  set lines [split [read $stream] \n]
  close $stream
  set loads {0.0}
  foreach line $lines {
    if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
      lappend loads {*}[handoff_numbers $text]
    }
  }
  set loads [lsort -real -unique $loads]
  if {[llength $loads] < 3} {
    puts "Error: no load axis in $lib"
    exit 1
  }

  # Write the output nets' parasitics
  set outputs [all_outputs]
  set names [lmap port $outputs {get_full_name $port}]
  set port_spef [file rootname $lib].outputs.spef
  set count [handoff_output_spef $spef $port_spef $names]
  if {$count != [llength $names]} {
    puts "Error: $count of [llength $names] output nets found in $spef"
    exit 1
  }

  # Take the late arrival and the slew at each output for each load. Path
  # times come in seconds, pin properties in the library's unit, ps.
  set arrival [dict create]
  set slew [dict create]
  foreach load $loads {
    set_load $load $outputs
    read_spef $port_spef
    foreach rf {rise fall} {
      set paths [find_timing_paths -path_delay max -${rf}_to $outputs \
        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        set name [get_full_name [$path pin]]
        dict set arrival $name $rf $load [expr {[$path data_arrival_time] * 1e12}]
      }
    }
    foreach port $outputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        dict set slew $name $rf $load [get_property $port slew_max_$rf]
      }
    }
  }
  file delete $port_spef

  # Draw the output tables again
  set pin ""
  set output 0
  set table ""
  set axis {}
  set changed 0
  set drawn {}
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set output 0
      set net_cap 0.0
    } elseif {[regexp {^\s*direction\s*:\s*output\s*;} $line]} {
      set output 1
    } elseif {$output && [regexp {^(\s*)capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> indent value]} {
      set net_cap $value
      set line "${indent}capacitance : 0;"
    } elseif {$output && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set axis {}
    } elseif {$output && $table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
      set axis [handoff_numbers $text]
    } elseif {$output && $table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent text]} {
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {![dict exists $arrival $pin $rf] || ![llength $axis]} {
        puts "Error: no late $rf arrival or no load axis for output $pin"
        exit 1
      }
      set old [handoff_numbers $text]
      if {[string match cell_* $table]} {
        set base [handoff_interpolate $axis $old $net_cap]
        set zero [dict get $arrival $pin $rf 0.0]
        set new [lmap load $axis {expr {$base + [dict get $arrival $pin $rf [expr {double($load)}]] - $zero}}]
      } else {
        set new [lmap load $axis {dict get $slew $pin $rf [expr {double($load)}]}]
      }
      set line "${indent}values(\"[join [lmap value $new {format %.5f $value}] {,}]\");"
      set table ""
      incr changed
      dict set drawn $pin 1
    }
    lappend result $line
  }
  if {$changed == 0} {
    puts "Error: no output table in $lib"
    exit 1
  }
  set stream [open $lib w]
  puts -nonewline $stream [join $result \n]
  close $stream
  puts "Drew $changed output tables of [dict size $drawn] outputs again from flat timing at [llength $loads] loads"
}
