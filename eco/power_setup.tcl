# Tile power ECO, setup margin
#
# Runs on the power ECO's routed and filled database (6_1_route.odb) with
# the SPEF that the final report extracted from it (6_1_route.spef). The
# routing of the resized cells' nets adds wire, and run X's first final
# report read -8.8 ps of setup at SS where the selection, on the released
# wires, had kept 15 ps. This stage swaps data path cells of the paths under
# ECO_POWER_SETUP_MARGIN to their SLVT twins, which have the same footprint
# and pins, so no wire moves. Registers, the clock network and the cells on
# port paths keep their masters, so that the clock tree and the tile's port
# timing stay as released.

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_1_route.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

set margin $::env(ECO_POWER_SETUP_MARGIN)
set setup_goal $::env(ECO_POWER_SETUP_GOAL)
set hold_goal $::env(ECO_POWER_HOLD_GOAL)
set db [ord::get_db]
set block [ord::get_db_block]
puts "power_setup: before the swaps"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

# Keep registers, the clock network and the port paths
set sequential {^(SDF|DFF|DHL|DLL|ICG|ASYNC)}
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set kept [[$iterm getInst] getName] 1
    }
  }
}
foreach instance [$block getInsts] {
  if {[regexp $sequential [[$instance getMaster] getName]]} {
    dict set kept [$instance getName] 1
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
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
foreach name [concat [cone $data_inputs output] [cone [all_outputs] input]] {
  dict set kept $name 1
}
puts "power_setup: [dict size $kept] cells kept (registers, clock network, port paths)"

# Swap the two slowest free cells of each path under the margin, round by round
set swapped {}
for {set round 1} {$round <= 40} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin]
  set chosen [dict create]
  set stuck 0
  foreach path_end $ends {
    set candidates {}
    set previous ""
    foreach point [get_property $path_end points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] eq "output"
          && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![dict exists $kept $name] && [string match *_ASAP7_75t_L $master]} {
          lappend candidates [list [expr {$arrival - $previous}] $name $master]
        }
      }
      set previous $arrival
    }
    if {[llength $candidates] == 0} {
      incr stuck
      continue
    }
    foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 1] {
      dict set chosen [lindex $candidate 1] [lindex $candidate 2]
    }
  }
  if {[dict size $chosen] == 0} {
    puts "power_setup: round $round, [llength $ends] endpoints under $margin ps, none with a cell left to swap"
    break
  }
  dict for {name master} $chosen {
    set twin [$db findMaster [regsub {_L$} $master {_SL}]]
    if {$twin eq "NULL"} {
      error "power_setup: no SLVT twin of $master"
    }
    [$block findInst $name] swapMaster $twin
    lappend swapped "$name $master [$twin getName]"
  }
  puts "power_setup: round $round, [llength $ends] endpoints under $margin ps ($stuck without a free cell),\
    [dict size $chosen] cells swapped to SLVT"
}

# Report the swaps and the margins after them
set file [open $::env(RESULTS_DIR)/6_0_power_setup.txt w]
puts $file [join $swapped \n]
close $file
puts "power_setup: after the swaps, [llength $swapped] cells swapped to SLVT"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "power_setup: worst setup slack %.2f ps (goal %s), worst hold slack %.2f ps (goal %s)" \
  $setup $setup_goal $hold $hold_goal]
if {$setup < $setup_goal || $hold < $hold_goal} {
  error "power_setup: the margins are not met"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
