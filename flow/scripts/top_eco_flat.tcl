# Top flat timing ECO: choose threshold voltage swaps of the top's cells
#
# The top's own timing, and sign-off, read each tile from its timing view:
# one scalar setup and hold time for each input, without the tile's wires'
# real slew or the derates on its own clock tree. Flat timing
# (scripts/flat_timing.sh) links the tiles as their cells, and counts the port
# budgets from the mean clock arrival of every register, the tiles' included
# (at SS about 15 ps later than the top's own registers). On run Y's final
# database the two disagreed at two tile pins: flat setup at SS read -13.8 ps
# from scan_in[7] to the first chain flop of u_tile_14, and flat hold at FF
# -6.1 ps from u_lms.coef_data[64] to u_tile_3/coef_q[64], where the views
# gave +0.5 ps.
#
# This script links the design as the flat check does, one corner a session,
# and mends such misses without moving a wire, by swaps between twins of the
# same footprint and pins (LVT and SLVT; the flow holds no other):
#
# - step hold (FF): for the worst hold endpoint, an SLVT cell of the top on its
#   data path goes back to LVT, or a clock buffer of the top that reaches the
#   capture register and not the launch register goes to SLVT;
# - step setup (SS): for the worst setup endpoint, an LVT cell of the top on
#   its data path, other than a register or a cell that the hold step swapped,
#   goes to SLVT;
# - step check (either corner): the swaps are applied and the corner's checks
#   are read, setup and hold at SS, hold at FF.
#
# Each step applies the swaps of the steps before it from FLAT_ECO_SWAPS,
# tries each candidate of the worst endpoint alone, keeps the one that raises
# the corner's worst slack most, and repeats until that slack reaches its
# margin or no candidate raises it. It appends its swaps to FLAT_ECO_SWAPS,
# one line each: instance, master before, master after. A step or check that
# ends with a slack under 0 exits with an error.

set step $::env(FLAT_ECO_STEP)
set corner $::env(FLAT_ECO_CORNER)
set swaps_file $::env(FLAT_ECO_SWAPS)
set setup_margin $::env(FLAT_ECO_SETUP_MARGIN)
set hold_margin $::env(FLAT_ECO_HOLD_MARGIN)
set max_swaps $::env(FLAT_ECO_MAX_SWAPS)

sta::set_thread_count $::env(FLAT_ECO_THREADS)
puts "Flat ECO step $step at $corner on [sta::thread_count] threads"

# ASAP7's SIMPLE libraries put timing groups on output pins, which OpenSTA
# warns about once for each, and ignores
suppress_msg 1212
foreach lib $::env(FLAT_ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_ECO_TILE_NETLIST)
read_verilog $::env(FLAT_ECO_TOP_NETLIST)
link_design -no_black_boxes mothwort_eq
set tiles [get_cells u_tile_*]
foreach tile $tiles {
  if {[get_property $tile ref_name] ne "eq_tile" || ![get_property $tile is_hierarchical]} {
    error "flat ECO: [get_full_name $tile] is not linked to the tile's netlist"
  }
}
if {[llength $tiles] != $::env(FLAT_ECO_TILE_COUNT)} {
  error "flat ECO: [llength $tiles] tile instances, $::env(FLAT_ECO_TILE_COUNT) expected"
}
read_spef $::env(FLAT_ECO_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_ECO_TILE_SPEF)
}
puts "Linked mothwort_eq with [llength $tiles] tiles and read their parasitics"

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
sta::set_recovery_removal_checks_enabled 1
read_sdc $::env(FLAT_ECO_SDC)

# A cell of the top itself: a leaf whose name has no unescaped divider
proc top_cell {cell} {
  expr {![get_property $cell is_hierarchical] && ![regexp {(^|[^\\])/} [get_full_name $cell]]}
}

proc is_register {cell} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $cell ref_name]
}

# Return the library cell of a cell's twin of threshold voltage to, or ""
proc twin {cell from to} {
  if {![regsub "_ASAP7_75t_${from}\$" [get_property $cell ref_name] "_ASAP7_75t_${to}" name]} {
    return ""
  }
  set lib_cells [get_lib_cells -quiet */$name]
  if {![llength $lib_cells]} {
    return ""
  }
  lindex $lib_cells 0
}

proc worst {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# Return the cells of a path's pins, back through its clock to the clock port
proc path_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

# Apply the swaps of the steps before this one
set swapped {}
if {[file exists $swaps_file]} {
  set stream [open $swaps_file]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name from to
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $from} {
      error "flat ECO: cannot swap $name from $from: not found as such"
    }
    set lib_cell [lindex [get_lib_cells -quiet */$to] 0]
    if {$lib_cell eq ""} {
      error "flat ECO: no library cell $to"
    }
    replace_cell $cell $lib_cell
    dict set swapped $name [list $from $to]
  }
  close $stream
}
puts "Applied [dict size $swapped] swaps of the steps before"

# The step's check, its margin, and the search side
if {$step eq "hold"} {
  set side min
  set margin $hold_margin
} elseif {$step eq "setup"} {
  set side max
  set margin $setup_margin
} elseif {$step ne "check"} {
  error "flat ECO: unknown step $step"
}

proc report_worst {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps at %s" $label [worst max] [worst min] $::corner]
}
report_worst "Before the step"

# Return the candidate swaps of the worst endpoint of one side, as lists
# {cell from to}
proc candidates {side path_end} {
  set found {}
  set seen {}
  set data_cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [dict exists $seen [get_full_name $cell]]} {
      continue
    }
    dict set seen [get_full_name $cell] 1
    if {![top_cell $cell] || [is_register $cell]} {
      continue
    }
    lappend data_cells $cell
  }
  if {$side eq "max"} {
    foreach cell $data_cells {
      if {[dict exists $::swapped [get_full_name $cell]]} {
        continue
      }
      set lib_cell [twin $cell L SL]
      if {$lib_cell ne ""} {
        lappend found [list $cell [get_property $cell ref_name] [get_name $lib_cell]]
      }
    }
    return $found
  }
  foreach cell $data_cells {
    set lib_cell [twin $cell SL L]
    if {$lib_cell ne ""} {
      lappend found [list $cell [get_property $cell ref_name] [get_name $lib_cell]]
    }
  }
  # Clock buffers of the top that reach the capture register only: on the
  # capture clock's path and not on the launch path, its clock included
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL" || $capture_path eq ""} {
    return $found
  }
  set launch {}
  foreach cell [path_cells [$path_end path]] {
    dict set launch [get_full_name $cell] 1
  }
  foreach cell [path_cells $capture_path] {
    if {[dict exists $launch [get_full_name $cell]] || ![top_cell $cell]
        || ![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set lib_cell [twin $cell L SL]
    if {$lib_cell ne ""} {
      lappend found [list $cell [get_property $cell ref_name] [get_name $lib_cell]]
    }
  }
  return $found
}

set added {}
if {$step ne "check"} {
  for {set count 0} {$count < $max_swaps} {incr count} {
    set slack [worst $side]
    if {$slack >= $margin} {
      break
    }
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack] 0]
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    set trials [candidates $side $path_end]
    puts [format "Worst %s endpoint %s from %s at %.1f ps: %d candidates" \
      [expr {$side eq "max" ? "setup" : "hold"}] $end $start $slack [llength $trials]]
    set best ""
    set best_slack $slack
    set other_side [expr {$side eq "max" ? "min" : "max"}]
    set other_floor [expr {min(0.0, [worst $other_side])}]
    foreach trial $trials {
      lassign $trial cell from to
      replace_cell $cell [lindex [get_lib_cells */$to] 0]
      set trial_slack [worst $side]
      set other [worst $other_side]
      replace_cell $cell [lindex [get_lib_cells */$from] 0]
      puts [format "  %s %s to %s: worst %.1f ps, other side %.1f ps" [get_full_name $cell] $from $to $trial_slack $other]
      # The other side of the same corner keeps 0, or what it had if less
      # (hold at SS for a setup swap; setup at FF for a hold swap)
      if {$trial_slack > $best_slack + 0.05 && $other >= $other_floor} {
        set best $trial
        set best_slack $trial_slack
      }
    }
    if {$best eq ""} {
      puts "No candidate raises the worst slack at $end"
      break
    }
    lassign $best cell from to
    replace_cell $cell [lindex [get_lib_cells */$to] 0]
    dict set swapped [get_full_name $cell] [list $from $to]
    lappend added [list [get_full_name $cell] $from $to]
    puts [format "Swap %s %s to %s: worst %.1f -> %.1f ps" [get_full_name $cell] $from $to $slack $best_slack]
  }
  set stream [open $swaps_file a]
  foreach item $added {
    puts $stream $item
  }
  close $stream
}

report_worst "After the step ([llength $added] swaps, [dict size $swapped] in all)"
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance input_pin net} -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance input_pin net} -digits 1

set failed 0
if {$step ne "check"} {
  if {[worst $side] < 0} {
    puts [format "Flat ECO step %s FAIL: worst %.1f ps" $step [worst $side]]
    set failed 1
  } elseif {[worst $side] < $margin} {
    puts [format "Flat ECO step %s: worst %.1f ps, under the margin of %s ps" $step [worst $side] $margin]
  }
} else {
  set sides [expr {$corner eq "SS" ? {max min} : {min}}]
  foreach check_side $sides {
    if {[worst $check_side] < 0} {
      puts [format "Flat ECO check FAIL: %s %.1f ps at %s" \
        [expr {$check_side eq "max" ? "setup" : "hold"}] [worst $check_side] $corner]
      set failed 1
    }
  }
}
if {$failed} {
  exit 1
}
puts "Flat ECO step $step at $corner passed"
