foreach name {TARGETS_ODB TARGETS_PART TARGETS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "layout targets: FAIL ($name is not set)"
    exit 1
  }
}
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

set part $::env(TARGETS_PART)
set lines {}
set failures 0

proc result {verdict item detail} {
  global failures lines
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%-6s %-24s %s" $verdict $item $detail]
}

proc finish {} {
  global failures lines part
  lappend lines "layout targets ($part): [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
  set out [open $::env(TARGETS_REPORT) w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit [expr {$failures ? 1 : 0}]
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      result FAIL inputs "$name is not set"
      finish
    }
  }
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      result FAIL inputs "$file cannot be read"
      finish
    }
  }
}

readable $::env(TARGETS_ODB)
lappend lines "database $::env(TARGETS_ODB)"

if {$part eq "layout"} {
  require TARGETS_SLVT_PCT
  read_db $::env(TARGETS_ODB)
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # SLVT share of the logic cells; fill, taps and macros aside
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    result FAIL slvt_share "no logic cells"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    result [expr {$share <= $::env(TARGETS_SLVT_PCT) ? "PASS" : "FAIL"}] slvt_share \
      [format "%d of %d cells SLVT, %.1f%%, at most %.0f%%" $slvt $cells $share $::env(TARGETS_SLVT_PCT)]
  }

  # Signal wires inside the reserved bands. The bands are the routing obstructions on the band layer;
  # a via counts where one of its layers is that layer.
  if {[info exists ::env(TARGETS_BAND_LAYER)]} {
    set band_layer $::env(TARGETS_BAND_LAYER)
    set bands {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $band_layer} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set inside 0
    set examples {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || $band_layer ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ne $band_layer} {
          continue
        }
        foreach band $bands {
          lassign $band x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            incr inside
            if {[llength $examples] < 5} {
              lappend examples [format "%s at (%.2f, %.2f)" [$net getName] [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}]]
            }
            break
          }
        }
      }
    }
    if {[llength $bands] == 0} {
      result FAIL reserved_band_wires "no obstructions on $band_layer"
    } else {
      result [expr {$inside == 0 ? "PASS" : "FAIL"}] reserved_band_wires \
        "$inside signal shapes on $band_layer inside [llength $bands] bands[expr {$inside ? ": [join $examples {, }]" : ""}]"
    }
  }

  # bit-slice registers after routing, in the placement stage's own report
  if {[info exists ::env(TARGETS_SITES)]} {
    require {TARGETS_BITSLICE_REPORT TARGETS_LEVEL}
    readable [list $::env(TARGETS_SITES) $::env(TARGETS_LEVEL)]
    source $::env(TARGETS_LEVEL)
    set expected [dict get $targets bitslice_count]
    source [file join [file dirname [info script]] .. flow common bitslice_report.tcl]
    bitslice_report $::env(TARGETS_SITES) $::env(TARGETS_BITSLICE_REPORT) routing
    set in [open $::env(TARGETS_BITSLICE_REPORT)]
    set text [read $in]
    close $in
    if {![regexp -line {^registers\s+(\d+)} $text -> registers] || ![regexp -line {^missing\s+(\d+)} $text -> missing]
        || ![regexp -line {^largest_um\s+(\S+)} $text -> largest] || ![regexp -line {^over_1um\s+(\d+)} $text -> over]} {
      result FAIL bitslice_after_route "report $::env(TARGETS_BITSLICE_REPORT) not understood"
    } else {
      set ok [expr {$registers == $expected && $missing == 0 && $over == 0}]
      result [expr {$ok ? "PASS" : "FAIL"}] bitslice_after_route \
        "$registers registers (target $expected), $missing missing, largest move $largest um, $over beyond 1 um"
    }
  }
} elseif {$part eq "clocks"} {
  require {TARGETS_LIBS TARGETS_SDC TARGETS_SPEF TARGETS_CORNER}
  readable [list {*}$::env(TARGETS_LIBS) $::env(TARGETS_SDC) $::env(TARGETS_SPEF)]
  foreach lib $::env(TARGETS_LIBS) {
    read_liberty $lib
  }
  read_db $::env(TARGETS_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(TARGETS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TARGETS_SPEF)
  set corner $::env(TARGETS_CORNER)
  lappend lines "corner $corner, late arrivals of the rising clock edge, with the constraints' derate"

  # Insertion delay and its spread over the register clock pins, per clock. A hardened block counts as a
  # register here, but its pin lies before the block's own tree, so it is reported apart.
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set blocks [$inst getName] 1
    }
  }
  if {[llength [get_clocks -quiet *]] == 0} {
    result FAIL clocks "the constraints define no clock"
  }
  foreach clock [get_clocks -quiet *] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $blocks [get_full_name [get_property $pin instance]]]} {
        lappend pins $pin
      }
    }
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e12} {
        lappend arrivals $arrival
      }
    }
    if {[llength $pins] == 0 || [llength $arrivals] != [llength $pins]} {
      result FAIL "clock_$name" "[llength $arrivals] arrivals at [llength $pins] register clock pins"
      continue
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set least [lindex $arrivals 0]
    set most [lindex $arrivals end]
    result REPORT "clock_$name" [format "%s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $corner [llength $arrivals] $least $most [expr {$sum / [llength $arrivals]}] [expr {$most - $least}]]
  }

  set macro_pins {}
  foreach inst [dict keys $blocks] {
    foreach pin [get_pins -quiet $inst/*] {
      if {[get_property $pin is_clock]} {
        lappend macro_pins [get_property $pin arrival_max_rise]
      }
    }
  }
  if {[llength $macro_pins]} {
    set macro_pins [lsort -real $macro_pins]
    result REPORT block_clock_pins [format "%s: %d pins, arrival %.1f to %.1f ps, without the block's own insertion delay" \
      $corner [llength $macro_pins] [lindex $macro_pins 0] [lindex $macro_pins end]]
  }
} else {
  result FAIL inputs "TARGETS_PART is $part, neither layout nor clocks"
}

finish
