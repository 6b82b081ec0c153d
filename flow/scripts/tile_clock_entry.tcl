# Tile clock entry

# Find the clock pin and the nearest point of the core
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set clock_pin [$block findBTerm clk]
if { $clock_pin eq "NULL" } {
  error "no clk pin on the tile"
}
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) }]

# Drive the built tree from one buffer beside the pin
# Flat timing finds the common point of launch and capture clocks at the last
# shared pin. With the tree's two roots (clock gates and free registers) on
# the pin's own net, that point would be the top's last clock buffer, and the
# top's wire to the tile, with the slew it brings, would count against hold
# inside the tile at both derates. The buffer goes in after the tree is built,
# so that the tree builder still places the clock gates beside their subtrees.
insert_buffer -net [[$clock_pin getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list [expr { double($x) / $microns }] [expr { double($y) / $microns }]] \
  -buffer_name clkbuf_pin -net_name clk_pin

# Check that the buffer is the pin's only load
set loads [[$clock_pin getNet] getITerms]
if { [llength $loads] != 1 } {
  error "clk drives [llength $loads] pins, not the entry buffer alone"
}
set entry [[lindex $loads 0] getInst]

# Name the buffer and its net plainly, in place of the numbered names
$entry rename clkbuf_pin
[[$entry findITerm Y] getNet] rename clk_pin
puts [format "Clock entry buffer %s (%s) at (%.2f, %.2f) um" [$entry getName] \
  [[$entry getMaster] getName] [expr { double($x) / $microns }] [expr { double($y) / $microns }]]
