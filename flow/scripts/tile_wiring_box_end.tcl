# Tile wiring box, after routing

# Remove the obstructions outside the box, which served the router only
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
lassign $::env(TILE_WIRING_BOX) box_bottom box_top
set count 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box yMin] >= round($box_top * $microns) || [$box yMax] <= round($box_bottom * $microns) } {
    odb::dbObstruction_destroy $obstruction
    incr count
  }
}
puts "Removed $count routing obstructions outside the wiring box"
