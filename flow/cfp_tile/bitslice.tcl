source $::env(PROJECT_ROOT)/flow/cfp_tile/regions.tcl

# the flow sources this file inside a procedure
global occupied sites site_width row_height dbu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# registers of the bit slices, found by name
set stages 21
set cordic {}
set multiply {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_cordic\.gen_stage\[([0-9]+)\]\.u_stage\.([xyz])_q\[([0-9]+)\]} $name -> stage word bit]} {
    dict set cordic $stage $word $bit $inst
  } elseif {[regexp {^u_cma\.(re|im)_q\[([0-9]+)\]} $name -> word bit]} {
    dict set multiply $word $bit $inst
  }
}
if {[dict size $cordic] != $stages} {
  utl::error FLW 931 "found [dict size $cordic] CORDIC stages, expected $stages"
}
if {[dict size $multiply] != 2} {
  utl::error FLW 935 "multiply-add output registers re_q and im_q not found"
}

# columns: x and y interleaved from bit 0, then the angle
proc cordic_columns {words} {
  set columns {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend columns [dict get $words x $bit] [dict get $words y $bit]
  }
  for {set bit 0} {$bit < 18} {incr bit} {
    lappend columns [dict get $words z $bit]
  }
  return $columns
}

proc multiply_columns {words} {
  set columns {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend columns [dict get $words re $bit] [dict get $words im $bit]
  }
  return $columns
}

# fixed cells already in the rows (taps), as occupied stretches of each row
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 932 "no row at y $y"
}

# first free place at or right of x in the row at y
proc free_place {y x width} {
  global occupied
  set stretches {}
  if {[dict exists $occupied $y]} {
    set stretches [lsort -integer -index 0 [dict get $occupied $y]]
  }
  foreach stretch $stretches {
    lassign $stretch left right
    if {$x < $right && $x + $width > $left} {
      set x $right
    }
  }
  return $x
}

set sites [open $::env(RESULTS_DIR)/bitslice_sites.tsv w]
puts $sites "instance\tx\ty"

# A group of registers: column c sits 0.45 um from column c-1 in row c mod 3 of the group, so that
# the 1.35 um scan flip-flops of three neighbouring columns are staggered.
proc place_columns {columns left bottom} {
  global site_width row_height sites occupied dbu
  set index 0
  foreach inst $columns {
    set row [expr {$index % 3}]
    set y [expr {$bottom + $row * $row_height}]
    set x [expr {$left + round($index * 0.45 * $dbu / $site_width) * $site_width}]
    set width [[$inst getMaster] getWidth]
    set x [free_place $y $x $width]
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    puts $sites "[$inst getName]\t$x\t$y"
    incr index
  }
}

set regions [tile_regions]

# CORDIC: stage 0 next to the register file, later stages further north
lassign [dict get $regions cordic] x0 y0 x1 y1
set array_width [expr {58 * 0.45 * $dbu + 1.35 * $dbu}]
set left [expr {int(($x0 + $x1 - $array_width) / 2)}]
set left [expr {$left - ($left - [$core xMin]) % $site_width}]
set stage_rows [expr {(($y1 - $y0) / $row_height) / $stages}]
if {$stage_rows < 3} {
  utl::error FLW 933 "the CORDIC box holds $stage_rows rows a stage, fewer than 3"
}
for {set stage 0} {$stage < $stages} {incr stage} {
  set bottom [expr {$y0 + ($stage * $stage_rows + ($stage_rows - 3) / 2) * $row_height}]
  place_columns [cordic_columns [dict get $cordic $stage]] $left $bottom
}

# multiply-add outputs, on the side of the multiply box that faces the register file
lassign [dict get $regions multiply] x0 y0 x1 y1
set array_width [expr {40 * 0.45 * $dbu + 1.35 * $dbu}]
set left [expr {int(($x0 + $x1 - $array_width) / 2)}]
set left [expr {$left - ($left - [$core xMin]) % $site_width}]
place_columns [multiply_columns $multiply] $left [expr {$y0 + $row_height}]

close $sites
utl::info FLW 934 "bit slices: [expr {$stages * 58}] CORDIC and 40 multiply-add registers placed, $stage_rows rows a stage"
