source $::env(PROJECT_ROOT)/flow/common/pin_order.tcl

# All signal pins sit on the south edge, which faces the spine. The order is fixed so that both rows of
# the top see the same pin positions: broadcast inputs to the west of the clock, partial sums to the east.
set order [ordered_ports {
  scan_in* scan_en rst_n tile_index* bcast_valid bcast_addr* bcast_data*
  clk_core
  psum_ready psum_valid psum_strike* psum_data* scan_out*
}]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# pins spread over the middle 80% of the edge, alternating between M3 and M5
set span [expr {0.8 * $core_width}]
set pitch [expr {$span / ([llength $order] - 1)}]
set start [expr {$core_left + 0.1 * $core_width}]
set layers {M3 M5}

set index 0
foreach name $order {
  set x [expr {$start + $index * $pitch}]
  place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location [list $x 0] -force_to_die_boundary
  incr index
}
