foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# plain flip-flops count at the size of their scan twin, which replaces them after the floorplan
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([0-9])_(.*)$} $name -> size rest]} {
    return SDFHx${size}_$rest
  }
  return $name
}

set area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count
}

set site_width 0.054
set row_height 0.27
set margin $::env(CORE_MARGIN)
# a frozen core keeps its size whatever the netlist, and the utilization follows
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) width height
} else {
  set core_area [expr {$area / $::env(UTILIZATION)}]
  set width [expr {sqrt($core_area / $::env(ASPECT_RATIO))}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
}
set utilization [expr {100.0 * $area / ($width * $height)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# written by flow/common/outline.tcl from [file tail $::env(OUTLINE_NETLIST)]"
puts $out "# $count cells, [format %.1f $area] um2 with scan flip-flops, [format %.1f $utilization]% of the core"
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $out

puts [format "outline: %d cells, %.1f um2, core %.3f x %.3f um, %.1f%% utilization" $count $area $width $height $utilization]
