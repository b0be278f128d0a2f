# Distance of every scripted register from the site that the bit-slice script gave it.
proc bitslice_report {sites_file report_file stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set in [open $sites_file]
  gets $in
  set rows {}
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend rows [list $name -1]
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / $dbu}]
    lappend rows [list $name $distance]
  }
  close $in

  set missing [llength [lsearch -all -index 1 -real $rows -1]]
  set worst [lsort -real -decreasing -index 1 $rows]
  set over [llength [lmap row $rows {if {[lindex $row 1] > 1.0} {set row} else continue}]]
  set out [open $report_file w]
  puts $out "stage        $stage"
  puts $out "registers    [llength $rows]"
  puts $out "missing      $missing"
  puts $out [format "largest_um   %.3f" [lindex $worst 0 1]]
  puts $out "over_1um     $over"
  puts $out ""
  foreach row [lrange $worst 0 9] {
    puts $out [format "%-60s %.3f" [lindex $row 0] [lindex $row 1]]
  }
  close $out
  utl::info FLW 951 "bit slices after $stage: [llength $rows] registers, largest move [format %.3f [lindex $worst 0 1]] um, $over over 1 um, $missing missing"
}
