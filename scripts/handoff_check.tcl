set lines {}
set failures 0

proc result {verdict item detail} {
  global failures lines
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend lines [format "%-5s %-28s %s" $verdict $item $detail]
}

proc finish {} {
  global failures lines
  set title "hand-off check $::env(HANDOFF_LEVEL) $::env(HANDOFF_PART)"
  if {[info exists ::env(HANDOFF_CORNER)]} {
    append title " $::env(HANDOFF_CORNER)"
  }
  lappend lines "$title: [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
  set out [open $::env(HANDOFF_REPORT) w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit [expr {$failures ? 1 : 0}]
}

foreach name {HANDOFF_PART HANDOFF_LEVEL HANDOFF_DIR HANDOFF_EXPECT HANDOFF_REPORT HANDOFF_PORTS HANDOFF_DERATE
  HANDOFF_OPTIMISM_PS HANDOFF_PESSIMISM_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hand-off check: FAIL ($name is not set)"
    exit 1
  }
}
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)
source $::env(HANDOFF_EXPECT)

# a view that can't be read ends the part
proc read_view {kind file script} {
  if {![file exists $file]} {
    result FAIL read_$kind "[file tail $file] is missing"
    finish
  }
  if {[catch {uplevel 1 $script} message]} {
    result FAIL read_$kind "[file tail $file]: $message"
    finish
  }
  result PASS read_$kind "[file tail $file]"
}

proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

proc sorted_names {names} {
  return [lsort -dictionary -unique $names]
}

proc compare_sets {item expected got what} {
  set missing [lmap name $expected {if {$name ni $got} {set name} else continue}]
  set extra [lmap name $got {if {$name ni $expected} {set name} else continue}]
  if {[llength $missing] || [llength $extra]} {
    result FAIL $item "[llength $got] $what, [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  } else {
    result PASS $item "[llength $got] $what, the same names"
  }
}

# ports as the netlist part wrote them: name and direction
proc netlist_ports {} {
  if {![file exists $::env(HANDOFF_PORTS)]} {
    result FAIL netlist_ports "no port list from the netlist part ($::env(HANDOFF_PORTS))"
    finish
  }
  set in [open $::env(HANDOFF_PORTS)]
  set ports [dict create]
  while {[gets $in line] >= 0} {
    dict set ports [lindex $line 0] [lindex $line 1]
  }
  close $in
  return $ports
}

proc master_pins {master} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  return $pins
}

proc box_text {layer x0 y0 x1 y1} {
  return "$layer $x0 $y0 $x1 $y1"
}

switch $::env(HANDOFF_PART) {

  abstract {
    # the abstract beside the routed layout it was written from
    foreach lef $::env(HANDOFF_LEFS) {
      read_lef $lef
    }
    read_view lef $views/$level.lef {read_lef $views/$level.lef}
    read_view def $::env(HANDOFF_DEF) {read_def $::env(HANDOFF_DEF)}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      result FAIL macro "the LEF has no macro $level"
      finish
    }

    # outline
    set die [$block getDieArea]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    lassign $expect(die_um) signed_width signed_height
    set ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]
      && abs($width - $signed_width) < 0.001 && abs($height - $signed_height) < 0.001}]
    result [expr {$ok ? "PASS" : "FAIL"}] outline [format "LEF %.3f x %.3f um, DEF %.3f x %.3f um, sign-off %s x %s um" \
      $width $height [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $signed_width $signed_height]
    result [expr {[$master getType] eq "BLOCK" ? "PASS" : "FAIL"}] class "[$master getType]"

    # signal pins: names, directions and shapes
    set lef_pins [master_pins $master]
    set def_pins [dict create]
    set def_shapes {}
    set edges [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      dict set def_pins [$bterm getName] [string tolower [$bterm getIoType]]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          lappend def_shapes "[$bterm getName] [box_text $layer [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
            [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]"
          if {[$box yMin] <= [$die yMin]} {
            set edge south
          } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
          } elseif {[$box xMin] <= [$die xMin]} {
            set edge west
          } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
          } else {
            set edge inside
          }
          dict lappend edges "$edge $layer" [$bterm getName]
        }
      }
    }
    compare_sets signal_pins [sorted_names [dict keys $def_pins]] [sorted_names [dict keys $lef_pins]] "signal pins"
    set turned [lmap name [dict keys $lef_pins] {
      if {[dict exists $def_pins $name] && [dict get $def_pins $name] ne [dict get $lef_pins $name]} {set name} else continue
    }]
    result [expr {[llength $turned] ? "FAIL" : "PASS"}] pin_directions "[llength $turned] differ ([lrange $turned 0 4])"
    set lef_shapes {}
    set high {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend lef_shapes "[$mterm getName] [box_text $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
          if {[routing_level $layer] > [routing_level $expect(top_layer)]} {
            lappend high [$mterm getName]
          }
        }
      }
    }
    compare_sets pin_shapes [lsort $def_shapes] [lsort $lef_shapes] "signal pin shapes"
    result [expr {[llength $high] ? "FAIL" : "PASS"}] pin_layers "[llength $high] signal pins above $expect(top_layer)"
    dict for {place names} $edges {
      set names [sorted_names $names]
      result INFO "pins $place" "[llength $names]: [lindex $names 0] ... [lindex $names end]"
    }

    # supply pins: each supply's shapes, by layer, against the DEF's
    foreach use {POWER GROUND} {
      set lef_supply {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne $use} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend lef_supply "[$mterm getName] [box_text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
          }
        }
      }
      set def_supply {}
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne $use} {
          continue
        }
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend def_supply "[$bterm getName] [box_text [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
              [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]"
          }
        }
      }
      set layers [lsort -unique [lmap shape $lef_supply {lindex $shape 1}]]
      set names [lsort -unique [lmap shape $lef_supply {lindex $shape 0}]]
      set high [lmap layer $layers {if {[routing_level $layer] > [routing_level $expect(supply_layer)]} {set layer} else continue}]
      if {[llength $lef_supply] == 0} {
        result FAIL supply_[string tolower $use] "the LEF has no $use pin"
      } elseif {$expect(supply_layer) ni $layers || [llength $high]} {
        result FAIL supply_[string tolower $use] "$names on $layers, expected on $expect(supply_layer) and none above it"
      } else {
        compare_sets supply_[string tolower $use] [lsort $def_supply] [lsort $lef_supply] "shapes of $names on $layers"
      }
    }

    # obstructions: every routing layer up to the signal top, and none above the supply top
    set obstructed {}
    foreach box [$master getObstructions] {
      lappend obstructed [[$box getTechLayer] getName]
    }
    set obstructed [lsort -unique $obstructed]
    set open {}
    foreach layer [[ord::get_db_tech] getLayers] {
      set index [$layer getRoutingLevel]
      if {$index >= 1 && $index <= [routing_level $expect(top_layer)] && [$layer getName] ni $obstructed} {
        lappend open [$layer getName]
      }
    }
    set above [lmap layer $obstructed {if {[routing_level $layer] > [routing_level $expect(supply_layer)]} {set layer} else continue}]
    result [expr {[llength $open] || [llength $above] ? "FAIL" : "PASS"}] obstructions \
      "on [join $obstructed {, }]; routing layers up to $expect(top_layer) without one: [llength $open] ($open)"
  }

  netlist {
    # the final netlist linked with its cells, and its parasitics
    foreach lef $::env(HANDOFF_LEFS) {
      read_lef $lef
    }
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    read_view netlist $views/$level.v {
      read_verilog $views/$level.v
      link_design $level
    }
    set block [ord::get_db_block]
    set out [open $::env(HANDOFF_PORTS) w]
    foreach bterm [$block getBTerms] {
      puts $out [list [$bterm getName] [string tolower [$bterm getIoType]]]
    }
    close $out
    set nets 0
    set loaded 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      incr nets
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loaded
      }
    }
    result INFO netlist "[llength [$block getBTerms]] ports, [llength [$block getInsts]] instances, $nets signal nets, $loaded with two pins or more"

    # SPEF: it must read, and annotate every net that joins two pins or more
    set spef $views/$level.spef
    read_view spef $spef {read_spef $spef}
    set in [open $spef]
    set spef_nets 0
    set last ""
    while {[gets $in line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr spef_nets
      }
      if {[string trim $line] ne ""} {
        set last [string trim $line]
      }
    }
    close $in
    result [expr {$spef_nets >= $loaded && $spef_nets <= $nets && $last eq "*END" ? "PASS" : "FAIL"}] spef_nets \
      "$spef_nets nets in the SPEF, for $loaded nets of two pins or more[expr {$last eq "*END" ? {} : {, the last net is not closed}}]"
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found ([0-9]+) unannotated} $annotation -> unannotated]
        || ![regexp {Found ([0-9]+) partially} $annotation -> partial]} {
      result FAIL spef_annotation "annotation report not understood: $annotation"
    } else {
      set single [expr {$nets - $loaded}]
      result [expr {$unannotated <= $single && $partial == 0 ? "PASS" : "FAIL"}] spef_annotation \
        "$unannotated drivers without parasitics (nets of one pin: $single), $partial partly annotated"
    }
  }

  liberty {
    # one corner's timing model beside the abstract and the netlist's ports
    set corner [string tolower $::env(HANDOFF_CORNER)]
    set lib $views/${level}_$corner.lib
    read_view liberty $lib {read_liberty $lib}
    if {$corner eq "ss"} {
      foreach kit_lib $::env(HANDOFF_DRIVER_LIBS) {
        read_liberty $kit_lib
      }
    }
    foreach lef $::env(HANDOFF_LEFS) {
      read_lef $lef
    }
    read_view lef $views/$level.lef {read_lef $views/$level.lef}
    set ports [netlist_ports]
    set lef_pins [master_pins [[ord::get_db] findMaster $level]]
    compare_sets lef_pins [sorted_names [dict keys $ports]] [sorted_names [dict keys $lef_pins]] "LEF pins against the netlist's ports"

    # a wrapper with the block's ports, so that the model's pins and arcs can be timed
    set buses [dict create]
    foreach name [dict keys $ports] {
      if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
      } else {
        dict set buses $name {}
      }
    }
    set wrapper [file rootname $::env(HANDOFF_REPORT)].v
    set out [open $wrapper w]
    puts $out "module handoff_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base bits} $buses {
      set direction [dict get $ports [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      puts $out "  $direction $range$base;"
    }
    puts $out "  $level u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
    puts $out "endmodule"
    close $out
    read_view wrapper $wrapper {
      read_verilog $wrapper
      link_design handoff_wrapper
    }
    # the model's own pins, since the linked instance takes its pins from the abstract
    set lib_pins [dict create]
    foreach pin [get_lib_pins */$level/*] {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    compare_sets liberty_pins [sorted_names [dict keys $ports]] [sorted_names [dict keys $lib_pins]] "Liberty pins against the netlist's ports"
    set turned [lmap name [dict keys $lib_pins] {
      if {[dict exists $ports $name] && [dict get $ports $name] ne [dict get $lib_pins $name]} {set name} else continue
    }]
    result [expr {[llength $turned] ? "FAIL" : "PASS"}] liberty_directions "[llength $turned] differ ([lrange $turned 0 4])"

    if {$corner eq "ss"} {
      # The budgets count from the mean clock arrival at the registers, and the model's arcs from the
      # clock port, so the sign-off's mean arrival moves every external delay.
      set arrival [dict create]
      foreach clock $expect(clocks) {
        lassign $clock name period setup hold mean
        create_clock -name $name -period $period [get_ports $name]
        set_clock_uncertainty -setup $setup [get_clocks $name]
        set_clock_uncertainty -hold $hold [get_clocks $name]
        dict set arrival $name $mean
      }
      # the model's clock pins carry the insertion delay, which only a propagated clock takes in
      set_propagated_clock [all_clocks]

      # The model's arcs are tables over the pin's slew and load, so the ports get the sign-off's driver
      # and load. Without them an output arc is read at the pin's own 0.2 fF.
      foreach entry $expect(environment) {
        lassign $entry pattern driver load
        set matched [lmap name [dict keys $ports] {if {[string match $pattern $name]} {set name} else continue}]
        foreach name $matched {
          if {[dict get $ports $name] eq "input" && $driver ne "-"} {
            set_driving_cell -lib_cell $driver -pin Y [get_ports $name]
          } elseif {[dict get $ports $name] eq "output" && $load ne "-"} {
            set_load $load [get_ports $name]
          }
        }
      }
      set_timing_derate -early -cell_delay [expr {1.0 - $::env(HANDOFF_DERATE)}]
      set_timing_derate -late -cell_delay [expr {1.0 + $::env(HANDOFF_DERATE)}]
      set timed [dict create]
      foreach budget $expect(budgets) {
        lassign $budget pattern clock input output
        # The sign-off's budgets count from a reference register whose arrival is derated like any clock
        # path, late in setup and early in hold, so the mean arrival is derated the same way here.
        set mean [dict get $arrival $clock]
        set late [expr {$mean * (1.0 + $::env(HANDOFF_DERATE))}]
        set early [expr {$mean * (1.0 - $::env(HANDOFF_DERATE))}]
        foreach name [dict keys $ports] {
          if {![string match $pattern $name] || [dict exists $timed $name] || [dict exists $arrival $name]} {
            continue
          }
          if {[lsearch -exact $expect(exclude) $name] >= 0} {
            continue
          }
          dict set timed $name $clock
          if {[dict get $ports $name] eq "input"} {
            set_input_delay -clock $clock -max [expr {$input + $late}] [get_ports $name]
            set_input_delay -clock $clock -min $early [get_ports $name]
          } else {
            set_output_delay -clock $clock -max [expr {$output - $late}] [get_ports $name]
            set_output_delay -clock $clock -min [expr {-$early}] [get_ports $name]
          }
        }
      }

      proc port_slack {direction name check} {
        set side [expr {$direction eq "in" || $direction eq "input" ? "-from" : "-to"}]
        set path [find_timing_paths $side [get_ports $name] -path_delay $check]
        if {[llength $path] == 0} {
          return ""
        }
        return [get_property [lindex $path 0] slack]
      }

      # every budgeted port meets its budget by the model
      set worst [dict create]
      set untimed 0
      dict for {name clock} $timed {
        foreach check {max min} {
          set slack [port_slack [dict get $ports $name] $name $check]
          if {$slack eq ""} {
            incr untimed
            continue
          }
          set key "$check [dict get $ports $name]"
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $name]
          }
        }
      }
      dict for {key value} $worst {
        lassign $value slack name
        result [expr {$slack >= 0 ? "PASS" : "FAIL"}] "budget [lindex $key 0] [lindex $key 1]" \
          [format "worst %.1f ps at %s, of %d ports" $slack $name [dict size $timed]]
      }
      result INFO untimed_checks "$untimed port checks with no path through the model"

      # and agrees with the sign-off at the ports that its slack report names
      set paths [open [file rootname $::env(HANDOFF_REPORT)]_paths.rpt w]
      foreach entry $expect(slacks) {
        lassign $entry direction name check signed item
        set slack [port_slack $direction $name $check]
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        puts $paths "$item at $name, sign-off slack $signed ps\n"
        with_output_to_variable text {report_checks $side [get_ports $name] -path_delay $check \
          -format full_clock_expanded -fields {slew cap} -digits 2}
        puts $paths $text
        if {$slack eq ""} {
          result FAIL "signoff $item" "no path at $name in the model"
          continue
        }
        set difference [expr {$slack - $signed}]
        set ok [expr {$difference <= $::env(HANDOFF_OPTIMISM_PS) && $difference >= -$::env(HANDOFF_PESSIMISM_PS)}]
        result [expr {$ok ? "PASS" : "FAIL"}] "signoff $item" [format "%s: model %.1f ps, sign-off %.1f ps, %+.1f ps (from -%s to +%s)" \
          $name $slack $signed $difference $::env(HANDOFF_PESSIMISM_PS) $::env(HANDOFF_OPTIMISM_PS)]
      }
      close $paths
    }
  }

  default {
    result FAIL part "unknown part $::env(HANDOFF_PART)"
  }
}

finish
