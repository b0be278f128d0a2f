foreach name {IR_LIBS IR_ODB IR_SDC IR_SPEF IR_VOLTAGE IR_ACTIVITY IR_SOURCES IR_LIMIT_PCT IR_REPORT IR_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir drop: FAIL ($name is not set)"
    exit 1
  }
}
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

set voltage $::env(IR_VOLTAGE)
set limit $::env(IR_LIMIT_PCT)
set lines {}
set faults {}

proc finish {} {
  global lines faults
  lappend lines "ir drop: [expr {[llength $faults] ? "FAIL ([join $faults {; }])" : "PASS"}]"
  set out [open $::env(IR_REPORT) w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit [expr {[llength $faults] ? 1 : 0}]
}

# inputs
set files [list {*}$::env(IR_LIBS) $::env(IR_ODB) $::env(IR_SDC) $::env(IR_SPEF)]
foreach name {IR_BLOCK_POWER IR_BLOCK_REPORT} {
  if {[info exists ::env($name)]} {
    lappend files $::env($name)
  }
}
foreach file $files {
  if {![file readable $file]} {
    lappend faults "$file cannot be read"
  }
}
if {[llength $faults]} {
  finish
}

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The platform gives M8 and M9 no resistance, and the analysis stops without one. These are the values of
# the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# switching power: the libraries, the extracted wires and one activity on every net but the clocks
set ::clock_tree_built 1
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)
set_power_activity -global -activity $::env(IR_ACTIVITY)
lappend lines "database      $::env(IR_ODB)"
lappend lines "libraries     [file tail [lindex $::env(IR_LIBS) 0]] and [expr {[llength $::env(IR_LIBS)] - 1}] more"
lappend lines "activity      $::env(IR_ACTIVITY) transitions per clock cycle on every net but the clocks"

utl::redirectStringBegin
report_power
set text [utl::redirectStringEnd]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage cell_power]} {
  lappend faults "power report not understood"
  finish
}
lappend lines [format "cell power    %.2f mW (internal %.2f, switching %.2f, leakage %.3f)" \
  [expr {1e3 * $cell_power}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
if {[info exists ::env(IR_POWER_OUT)]} {
  set out [open $::env(IR_POWER_OUT) w]
  puts $out $cell_power
  close $out
}

# Each copy of a hardened block draws the power that its own analysis found, at its own supply pins.
set block_power 0.0
if {[info exists ::env(IR_BLOCK)]} {
  set in [open $::env(IR_BLOCK_POWER)]
  set each [string trim [read $in]]
  close $in
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IR_BLOCK)} {
      set_pdnsim_inst_power -inst [$inst getName] -power $each
      incr copies
    }
  }
  if {$copies == 0} {
    lappend faults "no instance of $::env(IR_BLOCK)"
    finish
  }
  set block_power [expr {$copies * $each}]
  lappend lines [format "blocks        %d x %s at %.2f mW" $copies $::env(IR_BLOCK) [expr {1e3 * $each}]]
}
lappend lines [format "total power   %.2f mW" [expr {1e3 * ($cell_power + $block_power)}]]

# Sources. pins: points every PITCH um along the supply pins on LAYER, where the parent's straps will
# cross them. bumps: a bump of SIZE um every PITCH um for each rail, the rails' grids offset by half a pitch,
# each bump moved across onto the nearest strap of its rail on LAYER.
lassign $::env(IR_SOURCES) kind layer pitch size
lappend lines "sources       $::env(IR_SOURCES)"
proc strap_boxes {net_name layer_name from} {
  global block
  set boxes {}
  set net [$block findNet $net_name]
  if {$from eq "pins"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  } else {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $boxes
}

set die [$block getDieArea]
set rails {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend rails [$net getName] [expr {[$net getSigType] eq "POWER" ? $voltage : 0.0}]
  }
}
set step [expr {round($pitch * $dbu)}]
set rail_index 0
foreach {rail level} $rails {
  set points {}
  set boxes [strap_boxes $rail $layer [expr {$kind eq "pins" ? "pins" : "wires"}]]
  if {$kind eq "pins"} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
      set width [expr {($along_x ? $y1 - $y0 : $x1 - $x0) / $dbu}]
      set start [expr {$along_x ? $x0 : $y0}]
      set end [expr {$along_x ? $x1 : $y1}]
      for {set at [expr {$start + $step / 2}]} {$at < $end} {incr at $step} {
        set middle [expr {$along_x ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        lappend points [expr {($along_x ? $at : $middle) / $dbu}] [expr {($along_x ? $middle : $at) / $dbu}] $width
      }
    }
  } elseif {$kind eq "bumps"} {
    set offset [expr {$step / 2 + $rail_index * $step / 2}]
    for {set x [expr {[$die xMin] + $offset}]} {$x < [$die xMax]} {incr x $step} {
      for {set y [expr {[$die yMin] + $offset}]} {$y < [$die yMax]} {incr y $step} {
        set best ""
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          set px [expr {min(max($x, $x0), $x1)}]
          set py [expr {min(max($y, $y0), $y1)}]
          set distance [expr {hypot($px - $x, $py - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $x0 $x1 $y0 $y1]
          }
        }
        if {$best eq ""} {
          continue
        }
        lassign $best distance cx cy x0 x1 y0 y1
        # a strap along x keeps the bump's x and takes its own centre line in y, and the other way round
        if {$x1 - $x0 >= $y1 - $y0} {
          lappend points [expr {$x / $dbu}] [expr {$cy / $dbu}] $size
        } else {
          lappend points [expr {$cx / $dbu}] [expr {$y / $dbu}] $size
        }
      }
    }
  } else {
    lappend faults "source kind $kind is neither pins nor bumps"
    finish
  }
  incr rail_index
  if {[llength $points] == 0} {
    lappend faults "$rail has no $layer shapes to feed"
    continue
  }
  set vsrc [file join $::env(IR_WORK) $rail.vsrc]
  set out [open $vsrc w]
  foreach {x y side} $points {
    puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $side $level]
  }
  close $out
  dict set sources $rail [list $vsrc [expr {[llength $points] / 3}]]
}
if {[llength $faults]} {
  finish
}

# drop on each rail against the supply
lappend lines ""
lappend lines [format "%-6s %8s %10s %8s %8s  %s" rail sources worst_mv worst_pct limit_pct verdict]
set worst {}
foreach {rail level} $rails {
  lassign [dict get $sources $rail] vsrc count
  set_pdnsim_net_voltage -net $rail -voltage $level
  utl::redirectStringBegin
  set failed [catch {analyze_power_grid -net $rail -vsrc $vsrc -enable_em \
    -voltage_file [file join $::env(IR_WORK) $rail.voltage.csv] -error_file [file join $::env(IR_WORK) $rail.errors]} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed || ![regexp -line {Worstcase IR drop:\s*(\S+)\s*V} $text -> drop]} {
    lappend faults "$rail: analysis gave no worst drop[expr {$failed ? " ($message)" : ""}]"
    lappend lines [format "%-6s %8d %10s %8s %8.2f  %s" $rail $count - - $limit FAIL]
    continue
  }
  set percent [expr {100.0 * $drop / $voltage}]
  dict set worst $rail $percent
  set ok [expr {$percent <= $limit}]
  if {!$ok} {
    lappend faults [format "%s drops %.3f%%, above %.2f%%" $rail $percent $limit]
  }
  lappend lines [format "%-6s %8d %10.2f %8.3f %8.2f  %s" $rail $count [expr {1e3 * $drop}] $percent $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

# The drops of the levels add along each rail, so the block's worst and this level's worst share one limit.
if {[info exists ::env(IR_BLOCK_REPORT)]} {
  lappend lines ""
  set in [open $::env(IR_BLOCK_REPORT)]
  set block_text [read $in]
  close $in
  set together $::env(IR_TOTAL_LIMIT_PCT)
  foreach {rail level} $rails {
    if {![regexp -line "^$rail\\s+\\d+\\s+\\S+\\s+(\\S+)\\s" $block_text -> below] || ![string is double -strict $below]
        || ![dict exists $worst $rail]} {
      lappend faults "$rail: no drop of both levels"
      lappend lines [format "%-6s both levels: not known, limit %.2f%%  FAIL" $rail $together]
      continue
    }
    set sum [expr {$below + [dict get $worst $rail]}]
    set ok [expr {$sum <= $together}]
    if {!$ok} {
      lappend faults [format "%s drops %.3f%% over both levels, above %.2f%%" $rail $sum $together]
    }
    lappend lines [format "%-6s both levels: %.3f%% in the block and %.3f%% here, %.3f%%, limit %.2f%%  %s" \
      $rail $below [dict get $worst $rail] $sum $together [expr {$ok ? "PASS" : "FAIL"}]]
  }
}

finish
