# Bands of M6 across the whole block are kept free for the top's buses. They are routing obstructions
# here, and the abstract leaves them out, so that the top can route over the block in them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M6]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set period [expr {$::env(RESERVED_PERIOD_ROWS) * $row_height}]
set band [expr {$::env(RESERVED_BAND_ROWS) * $row_height}]

# each band period starts with its band, from the core's south edge
set count 0
for {set bottom [$core yMin]} {$bottom < [$core yMax]} {set bottom [expr {$bottom + $period}]} {
  odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] [expr {min($bottom + $band, [$die yMax])}]
  incr count
}
utl::info FLW 921 "reserved M6 bands: $count"
