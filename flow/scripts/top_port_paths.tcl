# Repeaters of long paths from an input port to a tile pin, laid again
#
# A path from an input port to a tile's input pin that is only a string of
# buffers, each with one load, is taken out and replaced by buffers spaced
# evenly along a shortest path through the rows, around the tiles. In run Y
# the flow's repair left scan_in[7] to u_tile_14/scan_in at -45.7 ps on the
# global routes: nine repeaters over about 660 um, which turned back twice
# and left two segments of 130 and 94 um whose inputs slewed 174 and 143 ps
# (58 and 48 ps of wire delay), against 12 to 23 ps on its segments of 60 to
# 76 um. Procedures for top_eco_ports.tcl; they need the timer's design, and
# port_paths_rebuffer an open incremental global routing, which
# port_paths_take_out must come before.

# Return {port cells pin} for each tile input pin under the setup margin
# whose path starts at an input port through buffers of one load each
proc port_paths_find {margin} {
  set block [ord::get_db_block]
  set found {}
  set ends {}
  # Every endpoint under the margin, since the tile pins of the coefficient
  # broadcast can fill a shorter list
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  foreach item $ends {
    lassign $item start end slack
    if {[llength [get_ports -quiet $start]] == 0 || [llength [get_pins -quiet $end]] == 0} {
      continue
    }
    set cell [get_cells -of_objects [get_pins $end]]
    set tile [sta::sta_to_db_inst $cell]
    if {![[$tile getMaster] isBlock]} {
      continue
    }
    set bterm [$block findBTerm $start]
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    # Walk from the port to the pin
    set net [$bterm getNet]
    set cells {}
    set reached 0
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
        break
      }
      set load [lindex $loads 0]
      set instance [$load getInst]
      if {[$instance getName] eq [$tile getName]} {
        set reached [expr {"[$instance getName]/[[$load getMTerm] getName]" eq $end}]
        break
      }
      set lib_cell [get_lib_cells -of_objects [get_cells [$instance getName]]]
      if {![get_property $lib_cell is_buffer]} {
        break
      }
      lappend cells [$instance getName]
      set net [[$instance findITerm Y] getNet]
    }
    if {$reached} {
      puts [format "Port path %s to %s at %.1f ps: %d buffers" $start $end $slack [llength $cells]]
      lappend found [list $start $cells $end]
    } else {
      puts [format "Port path %s to %s at %.1f ps: not a string of buffers, left" $start $end $slack]
    }
  }
  return $found
}

# Return a shortest path, as a list of points in um, from the free grid cell
# nearest (x0, y0) to the one nearest (x1, y1). A cell of the grid is free
# where its centre lies in a row and in no tile.
proc port_paths_route {x0 y0 x1 y1 step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set columns [expr {int(ceil([$die xMax] / double($dbu) / $step))}]
  set lines [expr {int(ceil([$die yMax] / double($dbu) / $step))}]
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ylo [expr {[$box yMin] / double($dbu)}]
    set yhi [expr {[$box yMax] / double($dbu)}]
    set j [expr {int(ceil(($ylo / $step) - 0.5))}]
    if {($j + 0.5) * $step >= $yhi} {
      continue
    }
    set ilo [expr {int(ceil(([$box xMin] / double($dbu) / $step) - 0.5))}]
    set ihi [expr {int(floor(([$box xMax] / double($dbu) / $step) - 0.5))}]
    for {set i $ilo} {$i <= $ihi} {incr i} {
      dict set free "$i,$j" 1
    }
  }
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    set box [$instance getBBox]
    set ilo [expr {int(floor([$box xMin] / double($dbu) / $step))}]
    set ihi [expr {int(ceil([$box xMax] / double($dbu) / $step))}]
    set jlo [expr {int(floor([$box yMin] / double($dbu) / $step))}]
    set jhi [expr {int(ceil([$box yMax] / double($dbu) / $step))}]
    for {set i $ilo} {$i <= $ihi} {incr i} {
      for {set j $jlo} {$j <= $jhi} {incr j} {
        dict unset free "$i,$j"
      }
    }
  }
  set ends {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    set best ""
    set distance 1e30
    dict for {key value} $free {
      lassign [split $key ,] i j
      set d [expr {abs(($i + 0.5) * $step - $x) + abs(($j + 0.5) * $step - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $key
      }
    }
    if {$best eq ""} {
      error "port path: no free grid cell near ($x, $y)"
    }
    lappend ends $best
  }
  lassign $ends first last
  # Breadth-first search over the free cells
  set parent [dict create $first ""]
  set queue [list $first]
  set head 0
  while {$head < [llength $queue]} {
    set key [lindex $queue $head]
    incr head
    if {$key eq $last} {
      break
    }
    lassign [split $key ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[dict exists $free $next] && ![dict exists $parent $next]} {
        dict set parent $next $key
        lappend queue $next
      }
    }
  }
  if {![dict exists $parent $last]} {
    error "port path: no way through the rows from ($x0, $y0) to ($x1, $y1)"
  }
  set points {}
  for {set key $last} {$key ne ""} {set key [dict get $parent $key]} {
    lassign [split $key ,] i j
    set points [linsert $points 0 [list [expr {($i + 0.5) * $step}] [expr {($j + 0.5) * $step}]]]
  }
  return $points
}

# Take out the buffers of each path, and the wires of its nets, before the
# incremental global routing is opened: within it, the router looks for the
# removed buffers' pins in the merged net's routes and stops (GRT-0703 on run
# Z's routed database). Return the paths with no buffers left.
proc port_paths_take_out {paths} {
  set block [ord::get_db_block]
  set emptied {}
  foreach path $paths {
    lassign $path port cells end
    set path_nets [list [[$block findBTerm $port] getNet]]
    foreach name $cells {
      lappend path_nets [[[$block findInst $name] findITerm Y] getNet]
    }
    foreach net $path_nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    if {[llength $cells] > 0} {
      remove_buffers {*}$cells
    }
    puts "Port path $port to $end: [llength $cells] buffers and the wires of [llength $path_nets] nets taken out"
    lappend emptied [list $port {} $end]
  }
  return $emptied
}

# Lay along each path, its old buffers taken out, buffers of buffer_cell
# about every spacing um along its shortest way through the rows; return the
# number of buffers put in
proc port_paths_rebuffer {paths buffer_cell spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set index 0
  foreach path $paths {
    lassign $path port cells end
    if {[llength $cells] > 0} {
      error "port path: the buffers of $port to $end are still in, take them out first"
    }
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [split $end /] tile_name pin_name
    set iterm [[$block findInst $tile_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set points [port_paths_route $x0 $y0 $x1 $y1 2.0]
    # Divide the way into equal segments of about spacing um, the last one
    # ending at the tile's pin, and put a buffer at the start of each
    set run 0.0
    set previous [lindex $points 0]
    set lengths {}
    foreach point $points {
      set run [expr {$run + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      lappend lengths $run
      set previous $point
    }
    set segments [expr {max(1, int(round($run / $spacing)))}]
    set places {}
    set next 0
    foreach point $points length $lengths {
      if {$next < $segments && $length >= $next * $run / $segments} {
        lappend places $point
        incr next
      }
    }
    puts [format "Port path %s to %s: %d old buffers out, %.0f um through the rows, %d buffers from (%.1f, %.1f)" \
      $port $end [llength $cells] $run [llength $places] [lindex $places 0 0] [lindex $places 0 1]]
    # Insert from the tile's pin back to the port
    # insert_buffer appends a number to the names given, so each new buffer
    # is found as the driver of the pin that it was put before
    set load $iterm
    foreach place [lreverse $places] {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $place \
        -buffer_name port_path_$index -net_name port_path_net_$index
      set driver ""
      foreach other [[$load getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $buffer_cell} {
        error "port path: no new buffer before [[$load getInst] getName]"
      }
      set load [$driver findITerm A]
      incr index
      incr added
    }
  }
  return $added
}
