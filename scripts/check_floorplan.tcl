# Floorplan and scan check

set failed {}

# Print one verdict line and keep the failures
proc verdict {name passed measured} {
  puts [format "%-24s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $measured]
  if {!$passed} {
    lappend ::failed $name
  }
}

# Give the result and stop
proc finish {} {
  if {[llength $::failed]} {
    puts "Floorplan check FAIL: [join $::failed {, }]"
    exit 1
  }
  puts "Floorplan check PASS"
  exit 0
}

# Load a database of its own, or fail when it can't be read
proc load_block {name path} {
  if {$path eq "" || ![file readable $path]} {
    verdict "$name database" 0 "cannot read '$path'"
    finish
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  puts "Loaded $path"
  return [[$database getChip] getBlock]
}

# List the layers of a port's pin shapes
proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Find the input port behind a net, through buffers
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Return the sinks that a scan chain reaches from a net, through buffers and
# through an AND2 gate with scan_mode on its other input: the scan inputs of
# flops and tiles and the chain's output ports. Each sink comes with the gate
# that it was reached through, if any.
proc chain_sinks {net} {
  set sinks {}
  set nets [list [list $net ""]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gate
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list $bterm $gate]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      set follow ""
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && $pin eq "scan_in")} {
        lappend sinks [list $inst $gate]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set follow [list $gate]
      } elseif {[string match AND2* $master] && $gate eq ""} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        if {[driving_port [$other getNet]] eq "scan_mode"} {
          set follow [list [$inst getName]]
        }
      }
      if {[llength $follow]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [lindex $follow 0]]
          }
        }
      }
    }
  }
  return $sinks
}

# Return the net that leaves a chain element
proc chain_output {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [[$inst findITerm scan_out] getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the clock port behind an element's clock pin, through clock gates and
# buffers
proc clock_port {inst} {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
    }
  }
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    switch -regexp [[$driver getMaster] getName] {
      {^ICG} { set net [[$driver findITerm CLK] getNet] }
      {^(BUF|HB)} { set net [[$driver findITerm A] getNet] }
      default { break }
    }
  }
  return unknown
}

# Trace every chain of a block from its scan_in ports, and hold the chains to
# the scan plan: every register a scan flop except the reset synchronizers,
# each scan flop in exactly one chain, and one clock per chain
proc check_chains {level block gated} {
  set scan_flops {}
  set plain {}
  set synchronizers 0
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend tiles $inst
      continue
    }
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master findMTerm SI] ne "NULL"} {
      lappend scan_flops $inst
    } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
      # Registers with an asynchronous reset are the reset synchronizers,
      # which the scan plan leaves out of the chains
      incr synchronizers
    } else {
      lappend plain [$inst getName]
    }
  }
  verdict "$level scan flops" [expr {[llength $plain] == 0}] \
    "[llength $scan_flops] scan flops, $synchronizers reset synchronizer flops left out, other registers [llength $plain][expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}]"

  set visited [dict create]
  set faults {}
  set mixed {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    incr chains
    set start [$bterm getName]
    set expected_end [string map {scan_in scan_out} $start]
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set end ""
    while {$net ne "NULL"} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        lappend faults "$start splits or stops after $length elements ([llength $sinks] next)"
        break
      }
      lassign [lindex $sinks 0] sink gate
      if {[string match *dbBTerm* $sink]} {
        set end [$sink getName]
        if {$gated && $gate eq ""} {
          lappend faults "$start reaches $end without an output gate on scan_mode"
        } elseif {!$gated && $gate ne ""} {
          lappend faults "$start passes gate $gate"
        }
        break
      }
      if {$gate ne ""} {
        lappend faults "$start passes gate $gate before [$sink getName]"
        break
      }
      if {[dict exists $visited [$sink getName]]} {
        lappend faults "$start visits [$sink getName] twice"
        break
      }
      dict set visited [$sink getName] $start
      incr length
      lappend clocks [clock_port $sink]
      set net [chain_output $sink]
    }
    if {$end ne "" && $end ne $expected_end} {
      lappend faults "$start ends at $end"
    } elseif {$end eq "" && $net eq "NULL"} {
      lappend faults "$start stops at an unconnected output after $length elements"
    }
    set clocks [lsort -unique $clocks]
    puts [format "  chain %-12s %5d elements to %-12s clocks %s" $start $length [expr {$end eq "" ? "nothing" : $end}] $clocks]
    if {[llength $clocks] > 1 || "unknown" in $clocks} {
      lappend mixed "$start on [join $clocks {, }]"
    }
  }

  set missing 0
  foreach inst [concat $scan_flops $tiles] {
    if {![dict exists $visited [$inst getName]]} {
      incr missing
    }
  }
  if {$chains == 0} {
    lappend faults "no scan_in port"
  }
  if {$missing} {
    lappend faults "$missing of [expr {[llength $scan_flops] + [llength $tiles]}] elements in no chain"
  }
  verdict "$level scan chains" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "$chains chains hold [dict size $visited] elements, each once"}]
  verdict "$level chain clocks" [expr {$chains > 0 && [llength $mixed] == 0}] \
    [expr {[llength $mixed] ? [join [lrange $mixed 0 4] {; }] : "one clock per chain"}]
}

# Flow settings
set tile_layer $::env(CHECK_TILE_MAX_LAYER)
set top_layer $::env(CHECK_TOP_MAX_LAYER)
set utilization $::env(CHECK_TILE_UTILIZATION)
verdict "tile routing layers" [expr {$tile_layer eq "M5"}] "MAX_ROUTING_LAYER '$tile_layer', planned M5"
verdict "top routing layers" [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER '$top_layer', planned M7"
verdict "tile utilization set" [expr {$utilization eq "58"}] "TILE_UTILIZATION '$utilization', planned 58"

# Tile
set block [load_block tile $::env(CHECK_TILE_DB)]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tile_size [list [$die dx] [$die dy]]

# Measure the utilization, taps included and fill left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set measured [expr {100.0 * $cell_area / $core_area}]
verdict "tile utilization" [expr {abs($measured - 58.0) <= 2.0}] \
  [format "%.1f%% (%.1f um2 of cells in %.1f um2 of core), planned 58 +/- 2" \
    $measured [expr {$cell_area / $microns / $microns}] [expr {$core_area / $microns / $microns}]]

# Pin plan of the tile floorplan record, south to north on each edge
set plan {
  west {coef_load coef_data clk rst_n scan_en scan_in win_valid win_start win_data err_sign scan_out}
  east {soft_valid soft_start soft_data}
}

# Find the edge that each signal pin touches and its span along that edge
set misplaced {}
set spans [dict create]
set signal_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group [regsub {\[[0-9]+\]$} $name {}]
  set planned ""
  dict for {edge groups} $plan {
    if {$group in $groups} {
      set planned $edge
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  foreach bpin $pins {
    set box [$bpin getBBox]
    set edge none
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    }
    if {$edge ne $planned} {
      lappend misplaced "$name on the $edge edge, planned [expr {$planned eq "" ? "nowhere" : $planned}]"
    }
    set low [$box yMin]
    set high [$box yMax]
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] previous_low previous_high
      set low [expr {min($low, $previous_low)}]
      set high [expr {max($high, $previous_high)}]
    }
    dict set spans $group [list $low $high]
  }
  lappend signal_layers {*}[pin_layers $bterm]
}
verdict "tile pin edges" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] {; }] : "every port on its planned edge"}]

# Check the groups follow each other from south to north
set disorder {}
dict for {edge groups} $plan {
  foreach lower [lrange $groups 0 end-1] upper [lrange $groups 1 end] {
    if {[dict exists $spans $lower] && [dict exists $spans $upper] &&
        [lindex [dict get $spans $lower] 1] > [lindex [dict get $spans $upper] 0]} {
      lappend disorder "$lower above $upper"
    }
  }
}
verdict "tile pin order" [expr {[llength $disorder] == 0}] \
  [expr {[llength $disorder] ? [join $disorder {; }] : "groups south to north as planned"}]

# Check the soft outputs span 60% to 96% of the east edge, within one M4 track
set height [expr {double([$die dy])}]
set pitch [expr {0.048 * $microns}]
set low $height
set high 0
foreach group [dict get $plan east] {
  if {[dict exists $spans $group]} {
    lassign [dict get $spans $group] group_low group_high
    set low [expr {min($low, $group_low - [$die yMin])}]
    set high [expr {max($high, $group_high - [$die yMin])}]
  }
}
verdict "tile soft output span" [expr {$low >= 0.60 * $height - $pitch && $high <= 0.96 * $height + $pitch}] \
  [format "%.1f%% to %.1f%% of the east edge, planned 60%% to 96%%" [expr {100.0 * $low / $height}] [expr {100.0 * $high / $height}]]

# Check signal pins are on M4 or M5, and supply pins on M5
set signal_layers [lsort -unique $signal_layers]
verdict "tile signal pin layers" [expr {[llength $signal_layers] && [llength [lsearch -all -inline -not -regexp $signal_layers {^M[45]$}]] == 0}] \
  "on [join $signal_layers {, }], allowed M4 and M5"
set supply {}
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set count 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      incr count [llength [$bpin getBoxes]]
    }
  }
  lappend supply "$net $count"
  if {$count} {
    lappend supply_layers {*}[pin_layers $bterm]
  } else {
    lappend supply_layers none
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict "tile supply pins" [expr {$supply_layers eq "M5"}] \
  "[join $supply {, }] shapes on [join $supply_layers {, }], planned M5"

# Check the scan chain of the tile
puts "Tracing the tile's scan chain"
check_chains tile $block 0

# Top, once it is placed
if {$::env(CHECK_TOP_DB) eq ""} {
  puts "No placed top, so only the tile was checked"
  finish
}
set block [load_block top $::env(CHECK_TOP_DB)]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Check the outline is the bounding box less its upper-right quarter
set points [[$block getDieAreaPolygon] getPoints]
set area 0.0
set corner 0
for {set index 0} {$index < [odb::Points_size $points]} {incr index} {
  set point [odb::Points_get $points $index]
  set next [odb::Points_get $points [expr {($index + 1) % [odb::Points_size $points]}]]
  set area [expr {$area + double([$point x]) * [$next y] - double([$next x]) * [$point y]}]
  if {[$point x] == $notch_x && [$point y] == $notch_y} {
    set corner 1
  }
}
set share [expr {abs($area) / 2 / (double([$die dx]) * [$die dy])}]
verdict "top outline" [expr {$corner && abs($share - 0.75) < 1e-6}] \
  [format "%.2f x %.2f um box, outline covers %.1f%% of it, %s" \
    [expr {double([$die dx]) / $microns}] [expr {double([$die dy]) / $microns}] [expr {100 * $share}] \
    [expr {$corner ? "inner corner at the centre" : "no corner at the centre"}]]

# Count instances, pins and supply shapes that enter the notch
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend intruders [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend intruders "[$net getName] shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "top notch keep-out" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] of [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports and $shapes supply shapes inside[expr {[llength $intruders] ? ": [join [lrange [lsort -unique $intruders] 0 4] {, }]" : ""}]"

# Check each tile is placed as drawn or mirrored about the x axis
set tiles {}
set turned {}
set orientations [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
    dict incr orientations [$inst getOrient]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
}
set layouts {}
foreach inst $tiles {
  set master [$inst getMaster]
  lappend layouts [format "%s %.3f x %.3f um" [$master getName] \
    [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}]]
}
set layouts [lsort -unique $layouts]
verdict "top tile layout" [expr {[llength $layouts] == 1 &&
    [list [[[lindex $tiles 0] getMaster] getWidth] [[[lindex $tiles 0] getMaster] getHeight]] eq $tile_size}] \
  [format "%s, placed tile %.3f x %.3f um" [join $layouts {; }] \
    [expr {double([lindex $tile_size 0]) / $microns}] [expr {double([lindex $tile_size 1]) / $microns}]]
verdict "top tile orientation" [expr {[llength $tiles] == 16 && [llength $turned] == 0}] \
  "[llength $tiles] tiles, [join [lmap {orientation count} $orientations {format "%d %s" $count $orientation}] {, }], allowed R0 and MX"

# Measure the channel from each tile to its nearest neighbour east and north
set widest 0
set narrowest ""
foreach inst $tiles {
  set box [$inst getBBox]
  set east ""
  set north ""
  foreach other $tiles {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      if {$east eq "" || $gap < $east} {
        set east $gap
      }
    }
    if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
      set gap [expr {[$other_box yMin] - [$box yMax]}]
      if {$north eq "" || $gap < $north} {
        set north $gap
      }
    }
  }
  foreach gap [list $east $north] {
    if {$gap eq ""} {
      continue
    }
    set widest [expr {max($widest, $gap)}]
    set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
  }
}
verdict "top tile channels" [expr {$narrowest ne "" && $widest <= 12.0 * $microns}] \
  [format "%.2f to %.2f um between neighbouring tiles, at most 12 um" \
    [expr {($narrowest eq "" ? 0 : $narrowest) / double($microns)}] [expr {$widest / double($microns)}]]

# Check each port group sits on its stated edge: samples, clock and reset on
# the west, soft outputs on the notch's inner edges, register port and scan
# pins on the south
set misplaced {}
set signal_layers {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp $name {
    {^(rx_|clk$|rst_n$)} { set planned west }
    {^soft_} { set planned notch }
    {^(reg_|scan_)} { set planned south }
    default { set planned nowhere }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  foreach bpin $pins {
    set box [$bpin getBBox]
    set edge none
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {([$box xMax] == $notch_x && [$box yMin] >= $notch_y) ||
              ([$box yMax] == $notch_y && [$box xMin] >= $notch_x)} {
      set edge notch
    }
    if {$edge ne $planned} {
      lappend misplaced "$name on the $edge edge, planned $planned"
    }
    incr count
  }
  lappend signal_layers {*}[pin_layers $bterm]
}
verdict "top pin edges" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {; }]" : "$count pins on their stated edges"}]

# Check the top's pins stay within its routing layers
set tech [$block getTech]
set ceiling [[$tech findLayer M7] getRoutingLevel]
set signal_layers [lsort -unique $signal_layers]
set above {}
foreach layer $signal_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $ceiling} {
    lappend above $layer
  }
}
verdict "top signal pin layers" [expr {[llength $signal_layers] && [llength $above] == 0}] \
  "on [join $signal_layers {, }], allowed up to M7"

# Check the scan chains of the top
puts "Tracing the top's scan chains"
check_chains top $block 1

finish
