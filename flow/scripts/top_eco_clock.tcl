# Top clock trunk balance, sourced by the port and clock ECO
#
# The trunk is balanced at the tree on placement estimates, where every wire
# sees the same capacitance per micron. After routing, the branches in the
# busy lower channels carry more coupling than those in the quieter upper-left
# arm (run O: 10.2 to 12.2 fF a segment against 6.1 to 8.5 fF at like
# length), the trunk buffers there drive more load, and the upper-left tiles
# were clocked about 60 ps at SS and 40 ps at FF before the top's registers.
# The gap is mostly cell delay, which scales with the corner, so it is closed
# with cells: delay stages of the trunk buffer in front of the earliest
# quarter, then SLVT twins of trunk and matching buffers on the later
# branches, one swap at a time.
#
# The measure is the mean register arrival of each tile (its clock pin plus
# its insertion delay, TILE_INSERTION_SS and _FF with the derates) and of the
# top's own registers, late at SS and early at FF, on the final report's SPEF.
# The cost is the sum over both corners of each tile's squared distance from
# the top's mean, which is also the reference of the port budgets.
#
# Procedures:
#   clock_eco_setup        find the tiles, trunk, quarters and reference
#   clock_eco_report TITLE print the groups and the spread
#   clock_eco_stages       the number of delay stages that lowers the cost most,
#                          tried one by one and taken out again
#   clock_eco_insert K     insert K delay stages in front of the earliest quarter
#   clock_eco_swap         swap trunk buffers to SLVT while the cost falls

proc clock_eco_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Return the instance that drives the net of an input iterm
proc clock_eco_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Return the trunk buffers from a tile's clock pin up to the root, nearest first
proc clock_eco_upstream {tile} {
  set chain {}
  set iterm [[[ord::get_db_block] findInst $tile] findITerm clk]
  while {1} {
    set driver [clock_eco_driver $iterm]
    if {$driver eq "" || ![string match clk_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc clock_eco_setup {} {
  set block [ord::get_db_block]
  set ::clock_eco_late_insertion [expr {1.05 * $::env(TILE_INSERTION_SS)}]
  set ::clock_eco_early_insertion [expr {0.95 * $::env(TILE_INSERTION_FF)}]
  set ::clock_eco_tiles {}
  set ::clock_eco_trunk {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[[$instance getMaster] isBlock]} {
      lappend ::clock_eco_tiles $name
    } elseif {[string match clk_trunk* $name] || [string match clk_match* $name]} {
      lappend ::clock_eco_trunk $instance
    }
  }
  set ::clock_eco_tiles [lsort -dictionary $::clock_eco_tiles]
  if {[llength $::clock_eco_tiles] != 16 || [llength $::clock_eco_trunk] == 0} {
    error "Clock ECO: [llength $::clock_eco_tiles] tiles and [llength $::clock_eco_trunk] trunk buffers found"
  }

  # The quarter buffers, each with its tiles
  set ::clock_eco_quarters [dict create]
  foreach tile $::clock_eco_tiles {
    set found 0
    foreach buffer [clock_eco_upstream $tile] {
      if {[regexp {^clk_trunk_(upper_left|lower_left|lower_right)\d*$} [$buffer getName] -> quarter]} {
        dict lappend ::clock_eco_quarters $buffer $tile
        set found 1
      }
    }
    if {!$found} {
      error "Clock ECO: no quarter buffer above $tile"
    }
  }
  if {[dict size $::clock_eco_quarters] != 3} {
    error "Clock ECO: [dict size $::clock_eco_quarters] quarter buffers found, not 3"
  }

  # The trunk buffer that feeds the top's own trees: the one whose output net
  # drives a cell that is neither a tile, another trunk buffer nor a delay
  # stage of an earlier balance
  set reference ""
  foreach instance $::clock_eco_trunk {
    foreach iterm [[[$instance findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$load getMaster] isBlock] && [lsearch -exact $::clock_eco_trunk $load] < 0
          && ![string match clk_delay_* [$load getName]]} {
        if {$reference ne "" && $reference ne $instance} {
          error "Clock ECO: the top's trees hang on both [$reference getName] and [$instance getName]"
        }
        set reference $instance
      }
    }
  }
  if {$reference eq ""} {
    error "Clock ECO: no trunk buffer feeds the top's own trees"
  }
  set ::clock_eco_reference [get_pins [$reference getName]/Y]

  # The top's registers lie behind the reference buffer, so a change in the
  # trunk moves them all alike: take their mean once, as an offset from it
  set registers [get_cells [all_registers -clock clk -edge_triggered -cells] -filter "ref_name != eq_tile"]
  set pins [get_pins -of_objects $registers -filter "is_clock"]
  set late [clock_eco_mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set early [clock_eco_mean [lmap pin $pins {get_property $pin arrival_min_rise}]]
  set ::clock_eco_offset_late [expr {$late - [get_property $::clock_eco_reference arrival_max_rise]}]
  set ::clock_eco_offset_early [expr {$early - [get_property $::clock_eco_reference arrival_min_rise]}]
  puts [format "Clock ECO: %d top registers behind %s, mean %.1f ps late at SS, %.1f ps early at FF" \
    [llength $pins] [$reference getName] $late $early]
}

# Return {name late early} of every tile and then of the top
proc clock_eco_groups {} {
  set groups {}
  foreach tile $::clock_eco_tiles {
    set pin [get_pins $tile/clk]
    lappend groups [list $tile \
      [expr {[get_property $pin arrival_max_rise] + $::clock_eco_late_insertion}] \
      [expr {[get_property $pin arrival_min_rise] + $::clock_eco_early_insertion}]]
  }
  lappend groups [list top \
    [expr {[get_property $::clock_eco_reference arrival_max_rise] + $::clock_eco_offset_late}] \
    [expr {[get_property $::clock_eco_reference arrival_min_rise] + $::clock_eco_offset_early}]]
  return $groups
}

proc clock_eco_cost {groups} {
  lassign [lindex $groups end] name top_late top_early
  set cost 0.0
  foreach group [lrange $groups 0 end-1] {
    lassign $group name late early
    set cost [expr {$cost + ($late - $top_late) ** 2 + ($early - $top_early) ** 2}]
  }
  return $cost
}

proc clock_eco_spread {groups} {
  set late [lmap group $groups {lindex $group 1}]
  set early [lmap group $groups {lindex $group 2}]
  list [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
}

proc clock_eco_report {title} {
  set groups [clock_eco_groups]
  puts "Clock ECO: mean register arrival by group, $title"
  foreach group $groups {
    puts [format "  %-10s late %.1f ps at SS, early %.1f ps at FF" {*}$group]
  }
  puts [format "  spread %.1f ps late at SS, %.1f ps early at FF; cost %.0f ps2" \
    {*}[clock_eco_spread $groups] [clock_eco_cost $groups]]
}

# The quarter buffer whose tiles come earliest on average at SS
proc clock_eco_earliest {} {
  set best ""
  set best_time 0
  dict for {buffer tiles} $::clock_eco_quarters {
    set time [clock_eco_mean [lmap tile $tiles {get_property [get_pins $tile/clk] arrival_max_rise}]]
    if {$best eq "" || $time < $best_time} {
      set best $buffer
      set best_time $time
    }
  }
  return $best
}

# Insert a delay stage of the trunk buffer in front of a quarter buffer, a
# few microns along its channel, and return it
proc clock_eco_add_stage {quarter index} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$quarter getLocation] x y
  set location [list [expr {double($x) / $dbu - 4.0 * ($index + 1)}] [expr {double($y) / $dbu}]]
  set name clk_delay_[$quarter getName]_$index
  insert_buffer -buffer_cell [[$quarter getMaster] getName] -load_pins [get_pins [$quarter getName]/A] \
    -location $location -buffer_name $name -net_name ${name}_net
  return [clock_eco_driver [$quarter findITerm A]]
}

# Take a delay stage out again, joining its load to its input net
proc clock_eco_remove_stage {stage} {
  set input_net [[$stage findITerm A] getNet]
  set output_net [[$stage findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  [$stage findITerm A] disconnect
  [$stage findITerm Y] disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output_net
}

# Try 0 to 4 delay stages in front of the earliest quarter and return the
# count with the lowest cost. Each stage is taken out again.
proc clock_eco_stages {} {
  set quarter [clock_eco_earliest]
  set best 0
  set best_cost [clock_eco_cost [clock_eco_groups]]
  puts [format "Clock ECO: earliest quarter %s, 0 delay stages, cost %.0f ps2" [$quarter getName] $best_cost]
  set stages {}
  for {set count 1} {$count <= 4} {incr count} {
    lappend stages [clock_eco_add_stage $quarter [expr {$count - 1}]]
    set cost [clock_eco_cost [clock_eco_groups]]
    puts [format "Clock ECO: %d delay stages, cost %.0f ps2, spread %.1f / %.1f ps" $count $cost {*}[clock_eco_spread [clock_eco_groups]]]
    if {$cost < $best_cost} {
      set best $count
      set best_cost $cost
    }
  }
  foreach stage [lreverse $stages] {
    clock_eco_remove_stage $stage
  }
  clock_eco_read_parasitics
  return $best
}

# Read the final report's parasitics again. A net that a stage was put on or
# taken off loses its parasitics in the timer, so that the quarter's input
# net would otherwise time as an ideal wire from here on.
proc clock_eco_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

proc clock_eco_insert {count} {
  set quarter [clock_eco_earliest]
  for {set index 0} {$index < $count} {incr index} {
    clock_eco_add_stage $quarter $index
  }
  if {$count > 0} {
    clock_eco_read_parasitics
  }
  puts "Clock ECO: $count delay stages in front of [$quarter getName]"
}

proc clock_eco_twin {instance} {
  set master [[$instance getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Swap one trunk or matching buffer at a time to its SLVT twin, the one that
# lowers the cost most, while one lowers it by more than 1%
proc clock_eco_swap {} {
  set current [clock_eco_cost [clock_eco_groups]]
  set swapped 0
  while {1} {
    set best ""
    set best_cost $current
    foreach instance $::clock_eco_trunk {
      set twin [clock_eco_twin $instance]
      if {$twin eq ""} {
        continue
      }
      set original [$instance getMaster]
      $instance swapMaster $twin
      set cost [clock_eco_cost [clock_eco_groups]]
      $instance swapMaster $original
      if {$cost < $best_cost} {
        set best $instance
        set best_cost $cost
      }
    }
    if {$best eq "" || $best_cost > 0.99 * $current} {
      break
    }
    $best swapMaster [clock_eco_twin $best]
    incr swapped
    puts [format "Clock ECO: %s to SLVT, cost %.0f -> %.0f ps2" [$best getName] $current $best_cost]
    set current $best_cost
  }
  puts "Clock ECO: $swapped trunk buffers to SLVT"
  return $swapped
}
