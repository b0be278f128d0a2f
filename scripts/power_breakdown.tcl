foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_PORTS POWER_COUNTS POWER_REGISTERS POWER_INSTANCES POWER_CLOCK_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power breakdown: FAIL ($name is not set)"
    exit 1
  }
}
# POWER_SPEF of "placement" estimates the wires from the placement, with the layer settings of POWER_RC
set placement [expr {$::env(POWER_SPEF) eq "placement"}]
set parasitics [expr {$placement ? $::env(POWER_RC) : $::env(POWER_SPEF)}]
foreach file [list {*}$::env(POWER_LIBS) $::env(POWER_ODB) $parasitics $::env(POWER_PORTS) \
  $::env(POWER_COUNTS) $::env(POWER_REGISTERS)] {
  if {![file readable $file]} {
    puts "power breakdown: FAIL (cannot read $file)"
    exit 1
  }
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
if {$placement} {
  source $::env(POWER_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(POWER_SPEF)
}

# The ports' drivers and loads alone: with a clock defined, the timer would run every clock net at the
# clock's rate, gated or not.
source $::env(POWER_PORTS)
set_cmd_units -time ns

# activity of every net from the workload's counts
set counts [open $::env(POWER_COUNTS)]
lassign [split [gets $counts] \t] label start end
set window [expr {$end - $start}]
while {[gets $counts line] >= 0} {
  lassign [split $line \t] net toggles rises high
  set activity($net) [list [expr {$toggles / $window}] [expr {$high / $window}]]
}
close $counts

set annotated 0
set missing {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} continue
  if {![info exists activity($name)]} {
    lappend missing $name
    continue
  }
  lassign $activity($name) density duty
  set_power_activity -pins $pins -density $density -duty $duty
  incr annotated
}
puts "power breakdown: $annotated nets annotated, [llength $missing] without counts"
if {[llength $missing] > 0} {
  puts "power breakdown: FAIL (no counts for [lrange $missing 0 9])"
  exit 1
}

proc write_power {file cells} {
  set table [open $file w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach cell $cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    puts $table [join [list $name [get_property $cell ref_name] {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
  }
  close $table
}

# every instance with the workload's activity
set cells [get_cells *]
write_power $::env(POWER_INSTANCES) $cells
puts "power breakdown: [llength $cells] instances written to $::env(POWER_INSTANCES)"

# Each register again with only its clock pin switching: every other pin keeps its net's duty at no
# transitions, so what remains is the clock pin's internal power and the leakage. The duty is taken from
# the counts, because reading a pin's activity makes the timer propagate all activities again.
set listed [open $::env(POWER_REGISTERS)]
while {[gets $listed line] >= 0} {
  lassign [split $line \t] name pin
  set clock_pin($name) $pin
}
close $listed

set registers {}
foreach cell $cells {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![info exists clock_pin($name)]} continue
  lappend registers $cell
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $clock_pin($name)} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set duty [lindex $activity([string map {\\ {}} [get_full_name $net]]) 1]
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
if {[llength $registers] != [array size clock_pin]} {
  puts "power breakdown: FAIL (found [llength $registers] of the [array size clock_pin] registers listed)"
  exit 1
}
write_power $::env(POWER_CLOCK_PINS) $registers
puts "power breakdown: [llength $registers] registers written to $::env(POWER_CLOCK_PINS)"
