# Tile wiring box

# Read the box and the routing layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(TILE_WIRING_BOX) box_bottom box_top
set box_bottom [expr { round($box_bottom * $microns) }]
set box_top [expr { round($box_top * $microns) }]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# Block every routing layer outside the box, one spacing away from its edges
set count 0
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { $level < 1 || $level > $top_level } {
    continue
  }
  set spacing [$layer getSpacing]
  odb::dbObstruction_create $block $layer \
    [$die xMin] [expr { $box_top + $spacing }] [$die xMax] [$die yMax]
  odb::dbObstruction_create $block $layer \
    [$die xMin] [$die yMin] [$die xMax] [expr { $box_bottom - $spacing }]
  incr count 2
}
puts [format "Wiring box %.3f to %.3f um, %d routing obstructions outside it" \
  [expr { double($box_bottom) / $microns }] [expr { double($box_top) / $microns }] $count]
