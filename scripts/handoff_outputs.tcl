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
# the block. A Liberty arc holds one delay, so the early arrivals go into a
# twin of the model, NAME_early.lib, which differs only in these tables and
# is read as the minimum library (read_liberty -min; set_min_library in
# other tools). The same model alone gave the earliest soft_data change up to
# 30 ps later than flat timing at SS in run T's first read-back.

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

  # Take the late and the early arrival and the transition at each output for
  # each load. Path times come in seconds, pin properties in the library's
  # unit, ps.
  # Time bare paths, as write_timing_model does: without the constraints'
  # derates (with them, the early tables came out 80 to 110 ps early on
  # soft_data at SS, and the late ones 5% steep in the load), and only paths
  # that registers launch, as in the model's arcs, not paths from the inputs'
  # delays.
  unset_timing_derate
  set launch [all_registers -clock_pins]
  set arrival [dict create]
  set slew [dict create]
  foreach load $loads {
    set_load $load $outputs
    read_spef $port_spef
    foreach delay {max min} {
      foreach rf {rise fall} {
        set paths [find_timing_paths -path_delay $delay -from $launch -${rf}_to $outputs \
          -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
          set name [get_full_name [$path pin]]
          dict set arrival $delay $name $rf $load [expr {[$path data_arrival_time] * 1e12}]
        }
      }
      foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
          dict set slew $delay $name $rf $load [get_property $port slew_${delay}_$rf]
        }
      }
    }
  }
  file delete $port_spef

  # Draw the output tables again: the late ones into the model, the early
  # ones into its early twin
  set name [file rootname [file tail $lib]]
  set early_lib [file rootname $lib]_early.lib
  foreach delay {max min} file [list $lib $early_lib] {
    set result [handoff_draw $lines $delay $arrival $slew]
    if {$delay eq "min"} {
      set count [regsub "\\mlibrary\\s*\\(\\s*\"?${name}\"?\\s*\\)" $result "library (${name}_early)" result]
      if {$count != 1} {
        puts "Error: no library name $name in $lib"
        exit 1
      }
    }
    set stream [open $file w]
    puts -nonewline $stream $result
    close $stream
  }
  puts "Drew $::handoff_changed output tables of $::handoff_drawn outputs again from flat timing at [llength $loads] loads, late into [file tail $lib] and early into [file tail $early_lib]"
}

# Draw the output tables of one delay, late (max) or early (min)
proc handoff_draw {lines delay arrival slew} {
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
      if {![dict exists $arrival $delay $pin $rf] || ![dict exists $arrival max $pin $rf] || ![llength $axis]} {
        puts "Error: no $delay $rf arrival or no load axis for output $pin"
        exit 1
      }
      set old [handoff_numbers $text]
      if {[string match cell_* $table]} {
        # The model's own value at no outer load is the late arrival there
        set base [handoff_interpolate $axis $old $net_cap]
        set zero [dict get $arrival max $pin $rf 0.0]
        set new [lmap load $axis {expr {$base + [dict get $arrival $delay $pin $rf [expr {double($load)}]] - $zero}}]
      } else {
        set new [lmap load $axis {dict get $slew $delay $pin $rf [expr {double($load)}]}]
      }
      set line "${indent}values(\"[join [lmap value $new {format %.5f $value}] {,}]\");"
      set table ""
      incr changed
      dict set drawn $pin 1
    }
    lappend result $line
  }
  if {$changed == 0} {
    puts "Error: no output table to draw"
    exit 1
  }
  set ::handoff_changed $changed
  set ::handoff_drawn [dict size $drawn]
  return [join $result \n]
}
