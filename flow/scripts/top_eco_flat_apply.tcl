# Top flat timing ECO: apply the swaps that top_eco_flat.tcl chose
#
# Each swap is between twins of the same footprint and pins, so the routed
# wires stay as they are; the final report and the GDS are made again after.

source $::env(PLATFORM_TCL)
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set stream [open $::env(TOP_ECO_FLAT_SWAPS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name from to
  # Names come from the timer, which escapes the characters of bus names
  set plain [string map {\\ {}} $name]
  set instance [$block findInst $plain]
  if {$instance eq "NULL"} {
    error "flat ECO: no instance $plain in the database"
  }
  if {[[$instance getMaster] getName] ne $from} {
    error "flat ECO: $plain is [[$instance getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "flat ECO: no master $to"
  }
  $instance swapMaster $master
  puts "Flat ECO: $plain $from to $to"
  incr count
}
close $stream
puts "Flat ECO: $count swaps applied"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
