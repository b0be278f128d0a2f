foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SPEF FLAT_SDC FLAT_CORNER FLAT_MODE FLAT_TABLE FLAT_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: FAIL ($name is not set)"
    exit 1
  }
}
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set block [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]

# one row of the summary table a session; the header comes with the first
proc table_row {fields verdict} {
  global corner mode
  set new [expr {![file exists $::env(FLAT_TABLE)]}]
  set out [open $::env(FLAT_TABLE) a]
  if {$new} {
    puts $out [format "%-6s %-6s %12s %14s %12s %14s %11s %14s %13s %14s %14s  %s" corner mode \
      setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated register_setup register_hold \
      boundary_setup boundary_hold verdict]
  }
  puts $out [format "%-6s %-6s %12s %14s %12s %14s %11s %14s %13s %14s %14s  %s" $corner $mode {*}$fields $verdict]
  close $out
  puts "flat timing $corner $mode: $verdict"
}

# inputs
set missing {}
set block_spef ""
if {$block ne ""} {
  set block_spef $::env(FLAT_BLOCK_SPEF)
}
foreach file [list {*}$::env(FLAT_LIBS) {*}$::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC) {*}$block_spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  table_row {- - - - - - - - -} "FAIL missing [join $missing {, }]"
  exit 1
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The SPEF comes after the SDC, whose set_load it must follow. Each copy of the block takes the block's
# own SPEF under its instance name.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)
set instances {}
if {$block ne ""} {
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {[llength $instances] == 0} {
    table_row {- - - - - - - - -} "FAIL no instance of $block in $::env(FLAT_TOP)"
    exit 1
  }
  foreach inst $instances {
    read_spef -path [get_full_name $inst] $block_spef
  }
}

# Annotation: every driver of a loaded net must have all of its wires. The router leaves no wire on a net
# that has its driver alone (an adder's unused carry), so the SPEF has nothing for it, and it is counted apart.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated ""
set unloaded 0
set loaded {}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> none] &&
    [regexp {Found (\d+) partially unannotated drivers} $annotation -> part]} {
  set drivers [lsearch -all -inline -regexp [split $annotation \n] {^ \S+$}]
  if {[llength $drivers] == $none + $part} {
    set unannotated 0
    foreach name $drivers {
      # a driver that cannot be found again is taken as loaded
      set pin [get_pins -quiet [string trim $name]]
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      set others [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
      if {$pin eq "" || $others > 0} {
        incr unannotated
        lappend loaded [string trim $name]
      } else {
        incr unloaded
      }
    }
  }
}

# slack of the whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# The boundary is every pin of the block's instances, or the ports where the design has one level.
if {[llength $instances]} {
  set boundary {}
  foreach inst $instances {
    lappend boundary {*}[get_pins [get_full_name $inst]/*]
  }
} else {
  set boundary [concat [all_inputs -no_clocks] [all_outputs]]
}
proc boundary_slack {boundary delay} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}
set boundary_setup [boundary_slack $boundary max]
set boundary_hold [boundary_slack $boundary min]

# Port budgets count from the mean clock arrival at the level's own registers. Flattened, that mean takes in
# every tile's registers and moves the reference, so paths from and to ports are only reported here: the
# top's own sign-off judges them against its registers. The verdict is on the paths between registers.
proc register_slack {delay} {
  set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $delay \
    -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}
set register_setup [register_slack max]
set register_hold [register_slack min]

# worst paths, then the worst that cross the boundary
set paths [open $::env(FLAT_PATHS) w]
puts $paths "corner $corner, mode $mode, [llength $instances] instances of [expr {$block eq "" ? "no block" : $block}]"
puts $paths "$unloaded drivers without a load, so without wires"
puts $paths "[llength $loaded] drivers of loaded nets without full parasitics[expr {[llength $loaded] ? ":\n  [join $loaded "\n  "]" : ""}]"
puts $paths $annotation
close $paths

# clock arrivals at every register of the flat design, blocks' registers included
set paths [open $::env(FLAT_PATHS) a]
foreach clock [get_clocks -quiet *] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e12} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    set arrivals [lsort -real $arrivals]
    puts $paths [format "clock %s: %d registers, late arrival %.1f to %.1f ps, spread %.1f ps" [get_name $clock] \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}
puts $paths ""
close $paths

foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end >> $::env(FLAT_PATHS)
  report_checks -path_delay $delay -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $::env(FLAT_PATHS)
  report_checks -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(FLAT_PATHS)
  report_checks -through $boundary -path_delay $delay -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $::env(FLAT_PATHS)
}

# verdict, after the report
set faults {}
if {$unannotated eq ""} {
  lappend faults "annotation report not understood"
  set unannotated -
} elseif {$unannotated > 0} {
  lappend faults "$unannotated drivers without full parasitics"
}
foreach {name value} [list setup $setup_wns hold $hold_wns] {
  if {abs($value) > 1e12} {
    lappend faults "no constrained $name path"
  }
}
foreach {name value} [list register_setup $register_setup register_hold $register_hold \
  boundary_setup $boundary_setup boundary_hold $boundary_hold] {
  if {$value eq ""} {
    lappend faults "no $name path"
  } elseif {$value < 0} {
    lappend faults "negative $name slack"
  }
}
proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}
set fields [list [format %.1f $setup_wns] [format %.1f $setup_tns] [format %.1f $hold_wns] [format %.1f $hold_tns] $unannotated \
  [figure $register_setup] [figure $register_hold] [figure $boundary_setup] [figure $boundary_hold]]
if {[llength $faults]} {
  table_row $fields "FAIL [join $faults {, }]"
  exit 1
}
table_row $fields PASS
