foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design cfp_top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# plain flip-flops count at the size of their scan twin, which replaces them after the floorplan
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([0-9])_(.*)$} $name -> size rest]} {
    return SDFHx${size}_$rest
  }
  return $name
}

set area 0.0
set cells 0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $master
    continue
  }
  set master [$db findMaster [scan_twin [$master getName]]]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
if {[llength $tiles] != 16} {
  utl::error FLW 971 "found [llength $tiles] tiles in the netlist, expected 16"
}
set tile [lindex $tiles 0]
set tile_width [expr {[$tile getWidth] / $dbu}]
set tile_height [expr {[$tile getHeight] / $dbu}]

# Two rows of eight tiles with the spine between them. The ends west and east of the rows hold the pins
# and their registers. The spine is as tall as the top's cells need at the spine's utilization.
set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
set channel $::env(TILE_CHANNEL)
set end $::env(SPINE_END)
set core_width [expr {2 * $end + 8 * $tile_width + 7 * $channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set spine [expr {$area / $::env(SPINE_UTILIZATION) / $core_width}]
set spine [expr {ceil($spine / $row_height) * $row_height}]

# a frozen spine keeps the die of the RTL freeze, which is a goal of the sign-off
if {[info exists ::env(FROZEN_SPINE)] && $::env(FROZEN_SPINE) ne ""} {
  set frozen $::env(FROZEN_SPINE)
  if {$area / ($frozen * $core_width) > $::env(SPINE_UTILIZATION_MAX)} {
    utl::error FLW 972 [format "cells fill the frozen spine of %.2f um to %.1f%%" $frozen \
      [expr {100.0 * $area / ($frozen * $core_width)}]]
  }
  set spine $frozen
}
set core_height [expr {2 * $tile_height + $spine}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# written by flow/cfp_top/outline.tcl from [file tail $::env(OUTLINE_NETLIST)]"
puts $out [format "# %d cells, %.1f um2 with scan flip-flops, tile %.3f x %.3f um, spine %.2f um" \
  $cells $area $tile_width $tile_height $spine]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out

puts [format "outline: %d cells, %.1f um2, spine %.2f um, core %.3f x %.3f um" $cells $area $spine $core_width $core_height]
