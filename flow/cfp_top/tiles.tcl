# Sixteen tiles in two rows of eight. Tile t sits in column t / 2, in the north row (R0) if t is even and
# in the south row (MX) if it is odd, so that every tile's pins face the spine between the rows.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_tile_([0-9]+)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 16} {
  utl::error FLW 972 "found [dict size $tiles] tiles, expected 16"
}

set master [[dict get $tiles 0] getMaster]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
set left [expr {[$core xMin] / $dbu + $::env(SPINE_END)}]
set pitch [expr {$width + $::env(TILE_CHANNEL)}]

dict for {index inst} $tiles {
  set column [expr {$index / 2}]
  set x [expr {$left + $column * $pitch}]
  if {$index % 2 == 0} {
    set y [expr {[$core yMax] / $dbu - $height}]
    set orient R0
  } else {
    set y [expr {[$core yMin] / $dbu}]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
utl::info FLW 973 [format "tiles: 16 placed, columns %.3f um apart, spine %.3f um" $pitch \
  [expr {([$core dy] / $dbu) - 2 * $height}]]
