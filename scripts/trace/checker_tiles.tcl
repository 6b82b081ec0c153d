# Router checker around given places at several square sizes

set out $::env(TRACE_OUT)
file mkdir $out
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set flow_step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
puts "Read $::env(TRACE_ODB), gcells of [expr {double($flow_step) / $dbu}] um"

# Read the places, one a line: label x y in um
set places {}
set file [open $::env(TRACE_PLACES) r]
foreach line [split [string trim [read $file]] \n] {
  lappend places $line
}
close $file

# Check each place over the checker's square that holds it and one square around
# The checker works in squares of 7 by 7 gcells, so each size sets the gcell
# grid as sign-off's routing check does; "flow" keeps the flow's gcells.
foreach size $::env(TRACE_SQUARES) {
  set step $flow_step
  if {$size ne "flow"} {
    set step [expr {int($size * $dbu / 7)}]
  }
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set square [expr {7 * $step}]
  foreach place $places {
    lassign $place label x y
    set column [expr {int($x * $dbu) / $square}]
    set row [expr {int($y * $dbu) / $square}]
    set box [list [expr {max([$die xMin], ($column - 1) * $square)}] [expr {max([$die yMin], ($row - 1) * $square)}] \
      [expr {min([$die xMax], ($column + 2) * $square)}] [expr {min([$die yMax], ($row + 2) * $square)}]]
    set report $out/${label}_$size.rpt
    set start [clock seconds]
    drt::check_drc -box $box -output_file $report
    set count 0
    if {[file exists $report]} {
      set handle [open $report r]
      set count [regexp -all {violation type:} [read $handle]]
      close $handle
    }
    puts "Checked $label with squares of [expr {double($square) / $dbu}] um over $box: $count markers,\
      [expr {[clock seconds] - $start}] s"
  }
}
