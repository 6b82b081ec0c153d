# Placed top report

source $::env(PLATFORM_TCL)
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Time the functional mode as sign-off reads it, scan_en held low
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Setup at SS, placement parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1

# List the worst endpoints with their logic depth
puts [format "%-8s %-6s %-50s %s" slack levels startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  set levels -1
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  puts [format "%-8.1f %-6d %-50s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Count the top's own cells by kind
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 ties 0 logic 0]
set slvt 0
set total 0
set cell_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set tile_area [expr {$tile_area + $area}]
    continue
  }
  set name [$master getName]
  switch -glob $name {
    SDF* - DFF* { set kind flops }
    ICG* { set kind clock_gates }
    BUF* { set kind buffers }
    INV* { set kind inverters }
    TAPCELL* { set kind taps }
    TIE* { set kind ties }
    default { set kind logic }
  }
  dict incr counts $kind
  incr total
  if {[string match *_SL $name]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + $area}]
}
set die [$block getDieArea]
set height [expr {double([$die dy]) / $microns}]
set width [expr {double([$die dx]) / $microns}]
set outline_area [expr {0.75 * $width * $height}]
puts [format "Die %.2f x %.2f um less its upper-right quarter, %.1f um2; tiles %.1f um2" \
  $width $height $outline_area $tile_area]
puts [format "Top cells %d, %.1f um2, %.1f%% of the outline outside the tiles" \
  $total $cell_area [expr {100.0 * $cell_area / ($outline_area - $tile_area)}]]
dict for {kind count} $counts {
  puts [format "  %-12s %6d" $kind $count]
}
puts [format "SLVT cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $total}]]

# Check that nothing lies over the notch
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr intruders
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] > $notch_x && [$box yMin] >= $notch_y} {
      incr intruders
    }
  }
}
puts "Instances and pins over the notch: $intruders"

# Find the input port behind a net, through buffers
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the next chain element behind a net, through buffers and the output
# gate on scan_mode: a flop's SI, a tile's scan_in or an output pin
proc next_in_chain {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI scan_in}} {
      return [list element [$iterm getInst]]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set through [string match BUF* $master]
      if {[string match AND2* $master]} {
        set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
        set through [expr {[driving_port [$other getNet]] eq "scan_mode"}]
      }
      if {[$iterm isInputSignal] && $through} {
        set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Trace each scan chain from its input pin to its output pin
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
  set flops 0
  set tiles 0
  set end nothing
  while {$net ne "NULL"} {
    lassign [next_in_chain $net 40] kind object
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq ""} {
      break
    }
    if {[$object isBlock]} {
      incr tiles
      set net [[$object findITerm scan_out] getNet]
    } else {
      incr flops
      set net [[$object findITerm QN] getNet]
    }
  }
  puts [format "Chain %d: %5d flops, %2d tiles, ends at %s" $chain $flops $tiles $end]
}

# Check both supplies reach every cell
check_power_grid -net VDD
check_power_grid -net VSS
