foreach name {BITSLICE_ODB BITSLICE_SITES BITSLICE_STAGE BITSLICE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "bit-slice report: $name is not set"
    exit 1
  }
}

read_db $::env(BITSLICE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# every scripted register against the site that the bit-slice script gave it
set in [open $::env(BITSLICE_SITES)]
gets $in
set rows {}
set missing 0
set over 0
set largest 0.0
while {[gets $in line] >= 0} {
  lassign [split $line \t] name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    lappend rows [format "%-64s %9.3f %9.3f %9s %9s %8s" $name [expr {$x / $dbu}] [expr {$y / $dbu}] - - missing]
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / $dbu}]
  set largest [expr {max($largest, $distance)}]
  if {$distance > 1.0} {
    incr over
  }
  lappend rows [format "%-64s %9.3f %9.3f %9.3f %9.3f %8.3f" $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] $distance]
}
close $in

set out [open $::env(BITSLICE_REPORT) w]
puts $out "stage        $::env(BITSLICE_STAGE)"
puts $out "database     [file tail $::env(BITSLICE_ODB)]"
puts $out "registers    [llength $rows]"
puts $out "missing      $missing"
puts $out [format "largest_um   %.3f" $largest]
puts $out "over_1um     $over"
puts $out ""
puts $out [format "%-64s %9s %9s %9s %9s %8s" register site_x site_y placed_x placed_y move_um]
puts $out [join $rows \n]
close $out
puts "bit slices after $::env(BITSLICE_STAGE): [llength $rows] registers, largest move [format %.3f $largest] um, $over over 1 um, $missing missing"
