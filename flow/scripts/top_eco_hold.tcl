# Top hold ECO on the filled database, by clock buffer threshold voltage
#
# Mend the hold misses that extraction leaves after the port and clock ECO
# without moving a wire: for the worst hold endpoint, swap to its SLVT twin the
# clock buffer of the capture register's branch (a buffer that the launch
# register's clock does not pass) that raises the worst hold slack most while
# setup keeps TOP_ECO_SETUP_MARGIN, and repeat while the worst hold slack is
# under 0 and a swap raises it. A capture clock that comes earlier gives hold
# what it takes from setup on the same register. In run P the first round's
# clock buffer for u_lms.beat_position[7][1] sped up its leaf net's other
# registers, and u_lms.beat_valid[8]/SI missed hold by 1.4 ps at FF; a second
# round with routing stopped in detailed routing (DRT-0206 on the clk net).

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Time the functional mode as sign-off reads it, scan_en held low
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set db [ord::get_db]
set block [ord::get_db_block]

proc worst {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# Return the clock cells from a register's clock pin up to the clock port
proc clock_cells {register} {
  set cells {}
  set instance [sta::sta_to_db_inst $register]
  set clock_pins [lmap pin [get_pins -of_objects $register -filter "is_clock"] {get_property $pin lib_pin_name}]
  set iterm ""
  foreach candidate [$instance getITerms] {
    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
        && [[$candidate getMTerm] getName] in $clock_pins} {
      set iterm $candidate
      break
    }
  }
  while {$iterm ne ""} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set iterm ""
    foreach name {A CLK} {
      set next [$driver findITerm $name]
      if {$next ne "NULL"} {
        set iterm $next
        break
      }
    }
  }
  return $cells
}

proc twin_of {instance} {
  set master [[$instance getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set twin [$::db findMaster $twin]
  expr {$twin eq "NULL" ? "" : $twin}
}

puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swapped 0
for {set step 0} {$step < 10} {incr step} {
  set hold [worst min]
  if {$hold >= 0} {
    break
  }
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  set end [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property $path_end startpoint]]
  set capture [get_cells -of_objects [get_pins $end]]
  set launch_cells {}
  if {[llength [get_ports -quiet $start]] == 0} {
    set launch_cells [clock_cells [get_cells -of_objects [get_pins $start]]]
  }
  set best ""
  set best_hold $hold
  foreach instance [clock_cells $capture] {
    if {[lsearch -exact $launch_cells $instance] >= 0} {
      continue
    }
    set twin [twin_of $instance]
    if {$twin eq "" || ![string match BUF* [[$instance getMaster] getName]]} {
      continue
    }
    set original [$instance getMaster]
    $instance swapMaster $twin
    set trial_hold [worst min]
    set trial_setup [worst max]
    $instance swapMaster $original
    puts [format "Hold ECO: %s to SLVT for %s: hold %.1f, setup %.1f ps" [$instance getName] $end $trial_hold $trial_setup]
    if {$trial_hold > $best_hold + 0.1 && $trial_setup >= $setup_margin} {
      set best $instance
      set best_hold $trial_hold
    }
  }
  if {$best eq ""} {
    puts [format "Hold ECO: no swap raises hold at %s (%.1f ps)" $end $hold]
    break
  }
  $best swapMaster [twin_of $best]
  incr swapped
  puts [format "Hold ECO: %s to SLVT, worst hold %.1f -> %.1f ps" [$best getName] $hold $best_hold]
}

puts "After the ECO: $swapped clock buffers to SLVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
