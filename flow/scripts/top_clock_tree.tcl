# Top clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_buffer BUFx12_ASAP7_75t_L
set quarter_segments 6
set column_segments 2
set pin_offset 3.0

# Return the centre of a box in microns
proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the Manhattan length of a polyline
proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Return the point at a distance along a polyline
proc path_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step + 1e-6 && $step > 0} {
      set fraction [expr {$distance / $step}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Return the positions of the repeaters along a branch of a given length.
# A branch shorter than that runs on past its end along its last direction
# and back, and the turn back gets a repeater of its own, so that every
# segment is routed at its planned length.
proc branch_repeaters {points length segments} {
  set natural [path_length $points]
  set spur [expr {($length - $natural) / 2.0}]
  if {$spur < 1.0} {
    set positions {}
    for {set index 1} {$index < $segments} {incr index} {
      lappend positions [path_point $points [expr {$index * $natural / $segments}]]
    }
    return $positions
  }
  lassign [lindex $points end-1] x0 y0
  lassign [lindex $points end] x1 y1
  set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set tip [list [expr {$x1 + $spur * ($x1 - $x0) / $step}] [expr {$y1 + $spur * ($y1 - $y0) / $step}]]
  set outward [concat $points [list $tip]]
  set out_length [expr {$natural + $spur}]
  set out_segments [expr {max(1, min($segments - 1, round($out_length / $length * $segments)))}]
  set positions {}
  for {set index 1} {$index <= $out_segments} {incr index} {
    lappend positions [path_point $outward [expr {$index * $out_length / $out_segments}]]
  }
  set back_segments [expr {$segments - $out_segments}]
  for {set index 1} {$index < $back_segments} {incr index} {
    lappend positions [path_point [list $tip [lindex $points end]] [expr {$index * $spur / $back_segments}]]
  }
  return $positions
}

# Return the input pin of the buffer that drives a pin's net
proc driver_input {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]/A
}

# Insert one buffer at a position in microns in front of the given load pins,
# and return its input pin
proc add_buffer {loads position name} {
  insert_buffer -buffer_cell $::trunk_buffer -load_pins [get_pins $loads] \
    -location $position -buffer_name $name -net_name ${name}_net
  return [driver_input [lindex $loads 0]]
}

# Insert the repeaters of a branch from its far end, and return the input pin
# of the first
proc add_branch {loads positions name} {
  set index [llength $positions]
  foreach position [lreverse $positions] {
    set loads [list [add_buffer $loads $position ${name}_$index]]
    incr index -1
  }
  return $loads
}

# Reconnect the tile clock pins, which the tree builder left out
set clock_net [$block findNet clk]
set tiles {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set iterm [$instance findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $clock_net
  }
  lappend tiles $instance
}
estimate_parasitics -placement

# Take the loads of the clock pin: the roots of the top's own tree
set top_roots {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_roots [$iterm getName]
  }
}
puts "Top tree roots: [join $top_roots {, }]"

# Sort the tiles into quarters around the notch's inner corner, and into
# columns by the x of their clock pins
set die [$block getDieArea]
set corner_x [expr {[$die dx] / 2.0 / $dbu}]
set corner_y [expr {[$die dy] / 2.0 / $dbu}]
set column_pins [dict create]
set rows [dict create]
foreach tile $tiles {
  lassign [box_centre [$tile getBBox]] centre_x centre_y
  if {$centre_x >= $corner_x} {
    set quarter lower_right
  } elseif {$centre_y >= $corner_y} {
    set quarter upper_left
  } else {
    set quarter lower_left
  }
  set iterm [$tile findITerm clk]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  dict lappend column_pins [list $quarter [format %.3f $pin_x]] [list $pin_y [$iterm getName]]
  set box [$tile getBBox]
  dict lappend rows $quarter [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Find each quarter's channel between its two rows and its column points.
# The lower-left quarter's west column is the top's own logic, one column
# pitch west of its first tile column, with its rows at the tiles' heights.
set quarters [dict create]
dict for {quarter quarter_rows} $rows {
  set bottoms [lsort -real -unique [lmap row $quarter_rows {lindex $row 0}]]
  set tops [lsort -real -unique [lmap row $quarter_rows {lindex $row 1}]]
  set channel_y [expr {([lindex $tops 0] + [lindex $bottoms end]) / 2.0}]
  set xs {}
  dict for {key pins} $column_pins {
    if {[lindex $key 0] eq $quarter} {
      lappend xs [lindex $key 1]
      set heights [lsort -real [lmap pin $pins {lindex $pin 0}]]
    }
  }
  set xs [lsort -real $xs]
  if {[llength $xs] == 2} {
    set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set xs [concat [format %.3f [expr {[lindex $xs 0] - $pitch}]] $xs]
  }
  set column_points {}
  foreach x $xs {
    if {[dict exists $column_pins [list $quarter $x]]} {
      set loads [lmap pin [dict get $column_pins [list $quarter $x]] {lindex $pin 1}]
    } else {
      set loads $top_roots
    }
    set middle [expr {([lindex $heights 0] + [lindex $heights 1]) / 2.0}]
    lappend column_points [list [list [expr {$x - $pin_offset}] $middle] $loads]
  }
  if {[llength $column_points] != 3} {
    utl::error FLW 741 "Quarter $quarter has [llength $column_points] columns, not 3."
  }
  set middle_x [lindex [lindex $column_points 1 0] 0]
  dict set quarters $quarter [list [list $middle_x $channel_y] $column_points]
  puts [format "Quarter %s: point (%.2f, %.2f), columns at x %s" $quarter $middle_x $channel_y [join $xs {, }]]
}

# Place the root beside the clock pin
lassign [box_centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set root [list [expr {$pin_x + 1.5}] $pin_y]

# Find each level's length from its longest natural branch
set quarter_length 0.0
set column_length 0.0
dict for {quarter plan} $quarters {
  lassign $plan point column_points
  lassign $point quarter_x quarter_y
  set quarter_length [expr {max($quarter_length, [path_length [list $root [list [lindex $root 0] $quarter_y] $point]])}]
  foreach column $column_points {
    lassign [lindex $column 0] column_x column_y
    set column_length [expr {max($column_length, [path_length [list $point [list $column_x $quarter_y] [lindex $column 0]]])}]
  }
}
puts [format "Trunk: quarter branches %.1f um in %d segments, column branches %.1f um in %d" \
  $quarter_length $quarter_segments $column_length $column_segments]

# Build each quarter from its column points up to the root
set root_loads {}
dict for {quarter plan} $quarters {
  lassign $plan point column_points
  lassign $point quarter_x quarter_y
  set quarter_loads {}
  set index 0
  foreach column $column_points {
    lassign $column column_point loads
    lassign $column_point column_x column_y
    set name clk_trunk_${quarter}_$index
    set column_input [add_buffer $loads $column_point ${name}_column]
    set path [list $point [list $column_x $quarter_y] $column_point]
    if {$column_x == $quarter_x} {
      set path [list $point $column_point]
    }
    set positions [branch_repeaters $path $column_length $column_segments]
    lappend quarter_loads {*}[add_branch [list $column_input] $positions $name]
    incr index
  }
  set quarter_input [add_buffer $quarter_loads $point clk_trunk_${quarter}]
  set path [list $root [list [lindex $root 0] $quarter_y] $point]
  set positions [branch_repeaters $path $quarter_length $quarter_segments]
  lappend root_loads {*}[add_branch [list $quarter_input] $positions clk_trunk_${quarter}_branch]
}
set root_input [add_buffer $root_loads $root clk_trunk_root]
puts "Trunk root: $root_input"

# Legalize the trunk and time it
detailed_placement
estimate_parasitics -placement

# Return the mean of a list
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Compare the mean clock arrival of the top's registers with that of the
# tiles' registers, late at SS and early at FF, and return the differences
proc arrival_gap {tiles} {
  set registers [get_cells [all_registers -clock clk -edge_triggered -cells] -filter "ref_name != eq_tile"]
  set pins [get_pins -of_objects $registers -filter "is_clock"]
  set top_late [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set top_early [mean [lmap pin $pins {get_property $pin arrival_min_rise}]]
  set tile_pins [lmap tile $tiles {get_pins [$tile getName]/clk}]
  set late [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $tile_pins {get_property $pin arrival_min_rise}]
  set tile_late [expr {[mean $late] + 1.05 * $::env(TILE_INSERTION_SS)}]
  set tile_early [expr {[mean $early] + 0.95 * $::env(TILE_INSERTION_FF)}]
  puts [format "Tile clock pins: late %.1f to %.1f ps at SS, early %.1f to %.1f ps at FF" \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  puts [format "Mean register arrival: top %.1f, tiles %.1f ps late at SS; top %.1f, tiles %.1f ps early at FF" \
    $top_late $tile_late $top_early $tile_early]
  list [expr {$tile_late - $top_late}] [expr {$tile_early - $top_early}]
}

# Return the loads and the driver's name of each group of sinks that a
# matching stage goes in front of: the top's tree roots, or each tile
# column's two pins
proc matching_groups {side tiles top_roots} {
  if {$side eq "top"} {
    return [list $top_roots]
  }
  set columns [dict create]
  foreach tile $tiles {
    set iterm [$tile findITerm clk]
    dict lappend columns [format %.3f [lindex [box_centre [$iterm getBBox]] 0]] [$iterm getName]
  }
  return [dict values $columns]
}

# Add one matching stage in front of each group, the given distance up the
# channel from the group's driver, and return the new buffers
proc add_matching_stage {groups name offset} {
  set block [ord::get_db_block]
  set buffers {}
  set index 0
  foreach loads $groups {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction == output"]]
    lassign [box_centre [[sta::sta_to_db_inst $driver] getBBox]] x y
    set input [add_buffer $loads [list $x [expr {$y + $offset}]] ${name}_$index]
    lappend buffers [get_full_name [get_cells -of_objects [get_pins $input]]]
    incr index
  }
  return $buffers
}

# Take a matching stage out again, joining its loads to its input net
proc remove_matching_stage {buffers} {
  set block [ord::get_db_block]
  foreach name $buffers {
    set instance [$block findInst $name]
    set input [$instance findITerm A]
    set output [$instance findITerm Y]
    set input_net [$input getNet]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $instance} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $output_net
  }
}

# Add matching stages on the earlier side one at a time, while the larger of
# the two gaps shrinks
lassign [arrival_gap $tiles] gap_late gap_early
set gap [expr {max(abs($gap_late), abs($gap_early))}]
set side [expr {$gap_late + $gap_early > 0 ? "top" : "tiles"}]
set groups [matching_groups $side $tiles $top_roots]
set stages 0
while {$stages < 6} {
  set buffers [add_matching_stage $groups clk_match_${side}_$stages [expr {10.0 * ($stages + 1)}]]
  estimate_parasitics -placement
  lassign [arrival_gap $tiles] next_late next_early
  set next [expr {max(abs($next_late), abs($next_early))}]
  if {$next >= $gap} {
    remove_matching_stage $buffers
    estimate_parasitics -placement
    break
  }
  set groups [lmap loads $groups {list [driver_input [lindex $loads 0]]}]
  set gap $next
  incr stages
}
puts [format "Matching stages: %d in front of the %s, gap %.1f ps" $stages $side $gap]
detailed_placement
estimate_parasitics -placement
arrival_gap $tiles
