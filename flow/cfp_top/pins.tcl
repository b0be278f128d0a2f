source $::env(PROJECT_ROOT)/flow/common/pin_order.tcl

# Slice input, AHB, clocks, resets and scan inputs on the west edge, prices and scan outputs on the east
# edge, each group centred on the spine. From north to south: the fabric side, then the core side.
set west {
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready
  ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp
  clk_fabric rst_fabric_n scan_in\[16\]
  clk_core rst_core_n scan_en test_mode
  slice_valid slice_ready slice_last slice_tag* slice_strikes* slice_data*
  scan_in*
}
set east {
  price_valid price_ready price_data*
  scan_out*
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2 / $dbu}]

# pins 0.192 um apart, alternating between M4 and M6, north to south
set pitch 0.192
set layers {M4 M6}
set placed {}
foreach {side patterns} [list west $west east $east] {
  set names [ordered_ports_of $patterns $placed]
  set top [expr {$middle + $pitch * ([llength $names] - 1) / 2}]
  set x [expr {$side eq "west" ? [$die xMin] / $dbu : [$die xMax] / $dbu}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location [list $x [expr {$top - $index * $pitch}]] -force_to_die_boundary
    incr index
  }
  lappend placed {*}$names
}

foreach name [signal_ports] {
  if {$name ni $placed} {
    utl::error FLW 974 "port $name is on neither edge"
  }
}
