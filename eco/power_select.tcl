# Power ECO cell selection
#
# Runs in a session of its own on a copy of the ECO's database, at the slow
# corner on the extracted wires, and writes the cells to resize as lines of
# "instance old_master new_master" to ECO_POWER_LIST. A cell takes the smallest
# drive of its own function and threshold voltage whose pins have no more
# input capacitance and whose outline is no wider, where every path through
# it keeps ECO_POWER_SETUP ps of setup slack and every pin of its output net
# stays under ECO_POWER_SLEW ps. The wires are those of the released layout:
# a smaller cell keeps its origin, so only the stubs to its pins change.

source $::env(PLATFORM_TCL)
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set setup_target $::env(ECO_POWER_SETUP)
set slew_target $::env(ECO_POWER_SLEW)
set start [clock seconds]

# Extract the routed database and time it on those wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_POWER_LIST)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_POWER_SDC)
puts [format "power_select: extracted and read %s, worst setup slack %.1f ps" $spef \
  [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Drive strengths in ascending order within a family
proc drive_rank {drive} {
  if {[regexp {^xp(\d+)$} $drive - fraction]} {
    return [expr {double("0.$fraction")}]
  }
  regsub {f$} $drive {} drive
  regsub {^x} $drive {} drive
  return [expr {double([string map {p .} $drive])}]
}

# Group the library's cells by function name, drive and threshold voltage
set families [dict create]
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[regexp {^([A-Z0-9]+)(x[0-9p]+f?)_ASAP7_75t_(\w+)$} $name - family drive vt]} {
    dict lappend families $family/$vt [list [drive_rank $drive] $name]
  }
}

# Pins of a library cell with their capacitance
proc pin_caps {master} {
  set caps [dict create]
  foreach pin [get_lib_pins */$master/*] {
    dict set caps [get_name $pin] [list [get_property $pin direction] [get_property $pin capacitance]]
  }
  return $caps
}

# Smaller variants of a master, smallest first
set variants_of [dict create]
proc variants {master} {
  global families variants_of
  if {[dict exists $variants_of $master]} {
    return [dict get $variants_of $master]
  }
  set result {}
  if {[regexp {^([A-Z0-9]+)(x[0-9p]+f?)_ASAP7_75t_(\w+)$} $master - family drive vt]
      && [dict exists $families $family/$vt]} {
    set rank [drive_rank $drive]
    set caps [pin_caps $master]
    set width [[[ord::get_db] findMaster $master] getWidth]
    foreach entry [lsort -real -index 0 [dict get $families $family/$vt]] {
      lassign $entry other_rank other
      if {$other_rank >= $rank} {
        continue
      }
      set other_master [[ord::get_db] findMaster $other]
      if {$other_master eq "NULL" || [$other_master getWidth] > $width} {
        continue
      }
      set other_caps [pin_caps $other]
      if {[lsort [dict keys $other_caps]] ne [lsort [dict keys $caps]]} {
        continue
      }
      set smaller 1
      dict for {pin value} $other_caps {
        lassign $value direction cap
        if {[lindex [dict get $caps $pin] 0] ne $direction
            || ($direction eq "input" && $cap > [lindex [dict get $caps $pin] 1] * 1.02)} {
          set smaller 0
        }
      }
      if {$smaller} {
        lappend result $other
      }
    }
  }
  dict set variants_of $master $result
  return $result
}

# Keep the port paths, the clock network, sequential cells and named cells
set kept [dict create]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::env(ECO_POWER_CLOCK_PORTS)} {
    lappend data_inputs $port
  }
}

# Walk a cone from the ports through logic, up to and including the first
# registers; direction is output to go forward and input to go back
proc cone {ports direction} {
  set other [expr {$direction eq "output" ? "input" : "output"}]
  set seen [dict create]
  set nets {}
  foreach port $ports {
    lappend nets {*}[get_nets -quiet [get_full_name $port]]
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == $other"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {![regexp $::sequential [get_property $cell ref_name]]} {
        foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == $direction"]] {
          lappend next $net
        }
      }
    }
    set nets $next
  }
  return [dict keys $seen]
}
set sequential {^(SDF|DFF|DHL|DLL|ICG|ASYNC)}
foreach name [concat [cone $data_inputs output] [cone [all_outputs] input]] {
  dict set kept $name port
}
set port_cells [dict size $kept]

# Keep the port paths' nets as routed: a cell with a pin on one keeps its
# master, so that no such net is routed again and the tile's port timing
# stays as the released views give it
set kept_nets [dict create]
foreach name [dict keys $kept] {
  set cell [get_cells $name]
  if {[regexp $sequential [get_property $cell ref_name]]} {
    continue
  }
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
    dict set kept_nets [get_full_name $net] port
  }
}
foreach port [concat $data_inputs [all_outputs]] {
  foreach net [get_nets -quiet [get_full_name $port]] {
    dict set kept_nets [get_full_name $net] port
  }
}

# Write the port path nets, which the routing keeps like clock nets: no new
# wire on their next tracks, where it would add coupling (attempt 9's
# win_data[9] arc gained 1.0 fF and 1.7 ps so)
set file [open [file rootname $::env(ECO_POWER_LIST)].guard w]
puts $file [join [lsort [dict keys $kept_nets]] \n]
close $file

# Keep the nets beside clock wires as routed too. The routing keeps new
# wires off the track next to a clock wire, so a net routed again there
# would take its coupling away from the clock: in run X's attempt 8 the
# clock nets lost 45 fF in all and the tile's clock path 2.5 ps at SS.
source $::env(PROJECT_ROOT)/eco/route_changed.tcl
set tech [ord::get_db_tech]
set gap [expr {max(1, $::env(ROUTE_CHANGED_CLOCK_GAP))}]
set reach [dict create]
foreach layer_name $::env(ROUTE_CHANGED_CLOCK_LAYERS) {
  lassign [route_changed_layer [$tech findLayer $layer_name]] across pitch width
  dict set reach $layer_name [list $across $pitch [expr {round(($gap + 0.5) * $pitch) - $width}]]
}
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || ![dict exists $::reach [set layer [[$shape getTechLayer] getName]]]} {
        continue
      }
      lassign [dict get $::reach $layer] across pitch distance
      if {$across eq "y"} {
        lappend rects [list $layer [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
      } else {
        lappend rects [list $layer [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
  return $rects
}
array set clock_index {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach rect [wire_rects $net] {
      lassign $rect layer a1 a2 b1 b2
      set pitch [lindex [dict get $reach $layer] 1]
      for {set k [expr {$a1 / $pitch}]} {$k <= $a2 / $pitch} {incr k} {
        lappend clock_index($layer,$k) [list $a1 $a2 $b1 $b2]
      }
    }
  }
}
set beside 0
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set near 0
  foreach rect [wire_rects $net] {
    lassign $rect layer a1 a2 b1 b2
    lassign [dict get $reach $layer] across pitch distance
    for {set k [expr {($a1 - $distance) / $pitch}]} {$k <= ($a2 + $distance) / $pitch && !$near} {incr k} {
      if {![info exists clock_index($layer,$k)]} {
        continue
      }
      foreach clock $clock_index($layer,$k) {
        lassign $clock c1 c2 d1 d2
        if {min($b2, $d2) > max($b1, $d1) && max($c1 - $a2, $a1 - $c2) < $distance} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      break
    }
  }
  if {$near && ![dict exists $kept_nets [$net getName]]} {
    dict set kept_nets [$net getName] clock
    incr beside
  }
}
set net_cells 0
dict for {name why} $kept_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell_name [[$iterm getInst] getName]
    if {![dict exists $kept $cell_name]} {
      dict set kept $cell_name net
      incr net_cells
    }
  }
}
puts "power_select: [dict size $kept_nets] nets kept as routed ($beside beside clock wires),\
  $net_cells more cells kept on them"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set kept [[$iterm getInst] getName] clock
  }
}
foreach pattern $::env(ECO_POWER_KEEP) {
  foreach cell [get_cells -quiet $pattern] {
    dict set kept [get_full_name $cell] named
  }
}
puts "power_select: $port_cells cells on port paths, [dict size $kept] kept in all"

# Worst setup slack through a cell and worst slew on its output nets
proc cell_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < 1e6} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}
proc net_slew {cell} {
  set slew 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
  }
  return $slew
}

# List the candidates, most slack first, of the named families only where
# ECO_POWER_FAMILIES names some
set families_taken $::env(ECO_POWER_FAMILIES)
set candidates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[dict exists $kept $name] || [llength [variants $master]] == 0} {
    continue
  }
  if {[llength $families_taken] > 0 && ![regexp {^([A-Z0-9]+)x} $master - family]} {
    continue
  }
  if {[llength $families_taken] > 0 && $family ni $families_taken} {
    continue
  }
  set slack [cell_slack $cell]
  if {$slack >= $setup_target && $slack < 1e9} {
    lappend candidates [list $slack $name $master]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "power_select: [llength $candidates] candidates with $setup_target ps or more"

# Try each candidate's variants, smallest first
set chosen {}
set tried 0
foreach entry $candidates {
  lassign $entry slack name master
  set cell [get_cells $name]
  set before [net_slew $cell]
  set limit [expr {max($slew_target, $before)}]
  set taken ""
  set instance [$block findInst $name]
  foreach variant [variants $master] {
    incr tried
    $instance swapMaster [[ord::get_db] findMaster $variant]
    if {[cell_slack $cell] >= $setup_target && [net_slew $cell] <= $limit} {
      set taken $variant
      break
    }
  }
  if {$taken eq ""} {
    $instance swapMaster [[ord::get_db] findMaster $master]
  } else {
    lappend chosen [list $name $master $taken]
  }
  if {[llength $chosen] % 1000 == 0 && $taken ne ""} {
    puts "power_select: [llength $chosen] cells resized, $tried trials, [expr {[clock seconds] - $start}] s"
  }
}

# Time the result afresh
sta::arrivals_invalid
report_checks -path_delay max -format end -group_path_count 5

# Write the list with a count of each change
set file [open $::env(ECO_POWER_LIST) w]
set counts [dict create]
foreach entry $chosen {
  puts $file [join $entry]
  dict incr counts "[lindex $entry 1] [lindex $entry 2]"
}
close $file
foreach change [lsort [dict keys $counts]] {
  puts [format "power_select: %6d %s" [dict get $counts $change] $change]
}
puts [format "power_select: %d of %d candidates resized, %d trials, worst setup slack %.1f ps, %d s" \
  [llength $chosen] [llength $candidates] $tried [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[clock seconds] - $start}]]
