# Holds a placed design and the flow's settings to the floorplan and scan targets of its level.
# Inputs: CHECK_ODB (the placed database), CHECK_TARGETS (the level's targets), CHECK_FLOW_CONFIG (its
# flow settings) and optionally CHECK_SITES (the bit-slice sites); the findings go to CHECK_REPORT.
set failures 0
set lines {}

proc result {ok item detail} {
  global failures lines
  if {!$ok} {
    incr failures
  }
  lappend lines [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
  global failures lines
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  lappend lines "floorplan check: $verdict ($failures failed)"
  set out [open $::env(CHECK_REPORT) w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit [expr {$failures ? 1 : 0}]
}

foreach name {CHECK_ODB CHECK_TARGETS CHECK_FLOW_CONFIG CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "floorplan check: FAIL ($name is not set)"
    exit 1
  }
}
foreach name {CHECK_ODB CHECK_TARGETS CHECK_FLOW_CONFIG} {
  if {![file readable $::env($name)]} {
    result 0 inputs "$::env($name) cannot be read"
    finish
  }
}

source $::env(CHECK_TARGETS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings, as the flow's configuration writes them
set settings {}
set config [open $::env(CHECK_FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc layer_level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# outline
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
if {[dict exists $targets aspect]} {
  set aspect [expr {$height / $width}]
  result [expr {abs($aspect - [dict get $targets aspect]) <= [dict get $targets aspect_tolerance]}] aspect \
    [format "core %.2f x %.2f um, height/width %.3f, target %.3f" $width $height $aspect [dict get $targets aspect]]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
lassign [dict get $targets utilization] least most
result [expr {$utilization >= $least && $utilization <= $most}] utilization \
  [format "%.1f%% of the core, target %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]

# routing layers in the flow's settings, and no pin above them
set top_layer [dict get $targets top_layer]
set configured [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result [expr {$configured eq $top_layer}] routing_layers "MAX_ROUTING_LAYER $configured, target $top_layer"

# pins: each signal port on its edge and layers
set edges {}
set wrong {}
set unplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set rule ""
  foreach {pattern edge layers} [dict get $targets pins] {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers]
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box yMin] <= [$die yMin]} {set side south}
      if {[$box yMax] >= [$die yMax]} {set side north}
      if {[$box xMin] <= [$die xMin]} {set side west}
      if {[$box xMax] >= [$die xMax]} {set side east}
      if {$rule eq "" || $side ne [lindex $rule 0] || $layer ni [lindex $rule 1] || [layer_level $layer] > [layer_level $top_layer]} {
        lappend wrong "$name ($side $layer)"
      }
    }
  }
}
result [expr {[llength $unplaced] == 0}] pins_placed "[expr {$pin_count - [llength $unplaced]}] of $pin_count signal pins placed[expr {[llength $unplaced] ? ", missing [lrange $unplaced 0 4]" : ""}]"
result [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their edge or layers[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# supply pins
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
set supply_target [dict get $targets supply_pins]
result [expr {[lsort [dict keys $supply_layers]] eq [lsort $supply_target]}] supply_pins "supply pins on [lsort [dict keys $supply_layers]], target $supply_target"

# reserved bands: routing obstructions that cover the share of the layer's tracks, with no supply wire in them
if {[dict exists $targets reserved]} {
  lassign [dict get $targets reserved] band_layer share
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set grid [$block findTrackGrid [$tech findLayer $band_layer]]
  set tracks [$grid getGridY]
  set blocked 0
  foreach track $tracks {
    foreach band $bands {
      if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
        incr blocked
        break
      }
    }
  }
  set covered [expr {double($blocked) / max(1, [llength $tracks])}]
  result [expr {$covered >= $share}] reserved_tracks \
    [format "%d bands hold %d of %d %s tracks (%.1f%%), target %.1f%%" [llength $bands] $blocked [llength $tracks] $band_layer [expr {100 * $covered}] [expr {100 * $share}]]

  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $band_layer} {
          continue
        }
        foreach band $bands {
          if {[$wire yMin] < [lindex $band 1] && [$wire yMax] > [lindex $band 0]} {
            incr crossing
          }
        }
      }
    }
  }
  result [expr {$crossing == 0}] reserved_clear "$crossing supply shapes on $band_layer inside the bands"
}

# macros: orientation by row and the channel between columns
if {[dict exists $targets macros]} {
  set rows {}
  set bad {}
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set row [expr {[$box yMin] >= $middle ? "north" : "south"}]
    set orient [$inst getOrient]
    if {$orient ne [dict get $targets macros $row]} {
      lappend bad "[$inst getName] $row $orient"
    }
    dict lappend rows $row [list [$box xMin] [$box xMax]]
  }
  result [expr {[llength $macros] == [dict get $targets macro_count] && [llength $bad] == 0}] macro_orientation \
    "[llength $macros] macros, target [dict get $targets macro_count][expr {[llength $bad] ? ", wrong: [lrange $bad 0 3]" : ""}]"
  set widest 0.0
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [expr {([lindex $spans $i 0] - [lindex $spans $i-1 1]) / $dbu}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  result [expr {$widest <= [dict get $targets max_channel_um]}] channels \
    [format "widest channel between columns %.2f um, at most %.1f" $widest [dict get $targets max_channel_um]]
}

# scan chains: traced from each scan input through SI and QN to a scan output
proc clock_port {net} {
  global clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : ([regexp {^(BUF|INV|CKINV|HB)} $master] ? "A" : "")}]
    if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
      set port [clock_port [[$inst findITerm $input] getNet]]
    }
  }
  set clock_ports($net) $port
  return $port
}

# Scan inputs and scan outputs that a net reaches, through buffers and inverters. A hardened block's
# scan input counts as a stage, whose chain leaves by the block's scan output of the same index.
proc scan_loads {net {depth 0}} {
  set flops {}
  set outputs {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend outputs [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend flops $inst
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
      lappend flops [list $inst $chain]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 64} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lassign [scan_loads [$out getNet] [expr {$depth + 1}]] more ends
          lappend flops {*}$more
          lappend outputs {*}$ends
        }
      }
    }
  }
  return [list $flops $outputs]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] scan_flops "[dict size $scan_flops] scan flip-flops, $plain_flops plain ones"

set chain_clocks {}
set chain_faults {}
set chain_lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set ended ""
  set blocks 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops] && $blocks < 64} {
    lassign [scan_loads $net] next outputs
    if {[llength $outputs]} {
      set ended [lindex $outputs 0]
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend chain_faults "scan_in\[$index\] forks after $length flip-flops"
      }
      break
    }
    lassign [lindex $next 0] next block_chain
    set name [$next getName]
    if {$block_chain ne ""} {
      dict set clocks [clock_port [[$next findITerm clk_core] getNet]] 1
      incr blocks
      set net [[$next findITerm "scan_out\[$block_chain\]"] getNet]
      continue
    }
    if {[dict get $scan_flops $name]} {
      lappend chain_faults "$name twice"
      break
    }
    dict set scan_flops $name 1
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    set last $name
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$index\]"} {
    lappend chain_faults "scan_in\[$index\] ends at '$ended'"
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "scan_in\[$index\] on clocks [dict keys $clocks]"
  }
  if {[string match [dict get $targets sync_first] [string map {\\ {}} $last]]} {
    lappend chain_faults "scan_in\[$index\] ends on synchronizer stage $last"
  }
  dict lappend chain_clocks [lindex [dict keys $clocks] 0] $index
  lappend chain_lengths [expr {$blocks ? "$length+$blocks blocks" : $length}]
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
set counts [dict map {clock chains} $chain_clocks {llength $chains}]
set expected [dict get $targets chains]
set same [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}]
result [expr {$same && $loose == 0 && [llength $chain_faults] == 0}] scan_chains \
  "chains by clock {$counts}, target {$expected}; lengths $chain_lengths; $loose flip-flops off the chains[expr {[llength $chain_faults] ? "; [lrange $chain_faults 0 3]" : ""}]"

# bit-slice registers against their sites
if {[dict exists $targets bitslice_um]} {
  if {![info exists ::env(CHECK_SITES)] || ![file readable $::env(CHECK_SITES)]} {
    result 0 bitslice "no site file"
  } else {
    set in [open $::env(CHECK_SITES)]
    gets $in
    set count 0
    set largest 0.0
    set far {}
    while {[gets $in line] >= 0} {
      lassign [split $line \t] name x y
      incr count
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend far "$name missing"
        continue
      }
      set box [$inst getBBox]
      set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / $dbu}]
      set largest [expr {max($largest, $distance)}]
      if {$distance > [dict get $targets bitslice_um]} {
        lappend far [format "%s %.2f um" $name $distance]
      }
    }
    close $in
    result [expr {$count == [dict get $targets bitslice_count] && [llength $far] == 0}] bitslice \
      [format "%d registers (target %d), largest move %.3f um, %d beyond %.1f um" $count [dict get $targets bitslice_count] $largest [llength $far] [dict get $targets bitslice_um]]
  }
}

finish
