# Top slew ECO

# Swap each driver that breaks the slew limit at SS to its SLVT twin. The
# twin has the same footprint and pins, so the routed wires stay as they are.
# The window nets from stage B to two tiles in the upper arm are driven by
# INVx2 through about 200 um of wire, and the repair after global routing
# leaves them about 40 ps over the limit.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

set db [ord::get_db]
set swapped 0
foreach round {1 2 3} {
  set pins [slew_violators]
  puts "Slew round $round: [llength $pins] pins over the limit"
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$instance getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      continue
    }
    $instance swapMaster $twin_master
    incr count
  }
  puts "Swapped $count drivers to SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "Slew ECO: $swapped drivers swapped, [llength [slew_violators]] pins left over the limit"
