foreach name {RESET_LIBS RESET_ODB RESET_SDC RESET_SPEF RESET_BOUNDS RESET_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset assertion: FAIL ($name is not set)"
    exit 1
  }
}
foreach file [list {*}$::env(RESET_LIBS) $::env(RESET_ODB) $::env(RESET_SDC) $::env(RESET_SPEF)] {
  if {![file readable $file]} {
    puts "reset assertion: FAIL (cannot read $file)"
    exit 1
  }
}

foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_db $::env(RESET_ODB)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)

# The assertion reaches the gated ports through the synchronizers' asynchronous clear, an arc that
# timing leaves out by default, so the constraints cannot bound it. It is timed here with that arc on.
set sta_preset_clear_arcs_enabled 1

set lines {}
set failures 0
foreach bound $::env(RESET_BOUNDS) {
  lassign [split $bound :] input output limit_ps
  set_max_delay $limit_ps -ignore_clock_latency -from [get_ports $input] -to [get_ports $output]
  set paths [find_timing_paths -from [get_ports $input] -to [get_ports $output] -path_delay max]
  if {[llength $paths] == 0} {
    incr failures
    lappend lines [format "%-14s %-14s %8s %10s  FAIL (no timed path)" $input $output $limit_ps -]
    continue
  }
  set path [lindex $paths 0]
  set slack_ps [get_property $path slack]
  set verdict [expr {$slack_ps >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%-14s %-14s %8.1f %10.1f  %s" $input $output $limit_ps $slack_ps $verdict]
}

set header [format "%-14s %-14s %8s %10s" from to limit_ps slack_ps]
set lines [linsert $lines 0 $header]
lappend lines "reset assertion: [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
set out [open $::env(RESET_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
