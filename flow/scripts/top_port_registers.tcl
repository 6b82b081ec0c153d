# Sample port registers

# Place the stage A register of each rx_data pin in a strip behind the west edge,
# at the pin's height and in pin order, so that each input's buffer and hold
# delay stay beside its own register. The placer holds them fixed and later
# legalization moves them only to free sites. The valid and start registers
# take logic from the reset and are left to the placer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set strip_start 3.0
set strip_pitch 1.62
set strip_columns 3

set count 0
foreach bterm [$block getBTerms] {
  if {![string match rx_data* [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # Find the register whose D pin the port's net drives
  set register ""
  foreach iterm [[$bterm getNet] getITerms] {
    set instance [$iterm getInst]
    if {[[$instance getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      set register $instance
    }
  }
  if {$register eq ""} {
    utl::error FLW 731 "No port register on [$bterm getName]."
  }

  # Step the registers across the strip in turn, on the pin's row
  set x [expr {$strip_start + ($count % $strip_columns) * $strip_pitch}]
  set y [expr {floor($pin_y / $row_height) * $row_height}]
  $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $register setPlacementStatus FIRM
  incr count
}
puts "Placed $count sample port registers in the west strip"
