# Unit boxes of the tile, in database units, from the area of each unit's cells. From the south edge:
# port registers, parameters, sequencer and accumulators; then the register file across the middle; then
# the CORDIC on the west and the multiply-add and strike rotator on the east.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc unit_areas {groups} {
  set block [ord::get_db_block]
  set areas {}
  dict for {group prefixes} $groups {
    dict set areas $group 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [plain_name $inst]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set found south
    dict for {group prefixes} $groups {
      foreach prefix $prefixes {
        if {[string match $prefix* $name]} {
          set found $group
        }
      }
    }
    dict set areas $found [expr {[dict get $areas $found] + $area}]
  }
  return $areas
}

proc tile_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set areas [unit_areas {
    south {u_params. u_node_gen. u_seq. u_strike_acc.}
    file {u_ctx_rf.}
    cordic {u_cordic.}
    multiply {u_cma. u_strike_rot.}
  }]
  set total [tcl::mathop::+ {*}[dict values $areas]]
  set rows [expr {[$core dy] / $row_height}]

  # the CORDIC needs at least five rows a stage: three of registers and two of logic
  set south_rows [expr {round($rows * [dict get $areas south] / $total)}]
  set file_rows [expr {round($rows * [dict get $areas file] / $total)}]
  set file_rows [expr {min($file_rows, $rows - $south_rows - 21 * 5)}]
  set north_area [expr {[dict get $areas cordic] + [dict get $areas multiply]}]
  set cordic_width [expr {round([$core dx] * [dict get $areas cordic] / $north_area)}]

  set x0 [$core xMin]
  set x1 [$core xMax]
  set y0 [$core yMin]
  set y1 [expr {$y0 + $south_rows * $row_height}]
  set y2 [expr {$y1 + $file_rows * $row_height}]
  set y3 [$core yMax]
  set xs [expr {$x0 + $cordic_width}]
  return [dict create \
    south [list $x0 $y0 $x1 $y1] \
    file [list $x0 $y1 $x1 $y2] \
    cordic [list $x0 $y2 $xs $y3] \
    multiply [list $xs $y2 $x1 $y3]]
}
