foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# cells by threshold flavour, fill, taps and macros aside
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set out [open $::env(REPORT_FILE) w]
puts $out [format "cells          %d" $cells]
puts $out [format "slvt_share     %.1f%%" [expr {100.0 * $slvt / $cells}]]
puts $out [format "cell_area_um2  %.1f" $area]
puts $out [format "core_area_um2  %.1f (%.2f x %.2f um)" $core_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "utilization    %.1f%% (cells and macros)" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $out [format "setup_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps   %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT_FILE)
