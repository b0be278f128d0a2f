foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(ABSTRACT_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Pins come from the stock abstract, with every layer closed. Its obstructions are then replaced: M1 to M5
# stay closed but for a window at each signal pin, and M6 is closed only outside the reserved bands and the
# supply straps, so that the top can route over the tile in the bands and drop vias onto the straps.
set stock $::env(ABSTRACT_FILE).stock
write_abstract_lef -bloat_occupied_layers $stock

# open stretches of [low, high] after the given ones are taken out
proc closed_stretches {low high open} {
  set stretches {}
  set at $low
  foreach stretch [lsort -integer -index 0 $open] {
    lassign $stretch start end
    if {$start > $at} {
      lappend stretches [list $at [expr {min($start, $high)}]]
    }
    set at [expr {max($at, $end)}]
  }
  if {$at < $high} {
    lappend stretches [list $at $high]
  }
  return $stretches
}

proc layer_pitch {name} {
  global tech
  return [[$tech findLayer $name] getPitch]
}

# Signal pin windows by layer, on the pin's layer and the one below. Each pin is grown by three track
# pitches: with one, the router found no access point on the M5 pins.
set windows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] > [$die yMin]} {
        utl::error FLW 961 "pin [$bterm getName] is off the south edge, which the abstract's windows assume"
      }
      set grow [expr {3 * [layer_pitch $layer]}]
      set window [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
      dict lappend windows $layer $window
      dict lappend windows [[[[$box getTechLayer] getLowerLayer] getLowerLayer] getName] $window
    }
  }
}

# M6: the reserved bands are the block's own M6 obstructions, the straps its supply pins
set top_layer M6
set grow [layer_pitch $top_layer]
set open {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $top_layer} {
    lappend open [list [$box yMin] [$box yMax]]
  }
}
set bands [llength $open]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $top_layer} {
        lappend open [list [expr {[$box yMin] - $grow}] [expr {[$box yMax] + $grow}]]
      }
    }
  }
}
if {$bands == 0} {
  utl::error FLW 962 "no reserved bands on $top_layer in [file tail $::env(ABSTRACT_DEF)]"
}

proc rect {x0 y0 x1 y1} {
  global dbu
  format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]
}

set lines [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5} {
  lappend lines "    LAYER $layer ;"
  if {![dict exists $windows $layer]} {
    lappend lines [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    continue
  }
  set top [tcl::mathfunc::max {*}[lmap window [dict get $windows $layer] {lindex $window 2}]]
  set spans [lmap window [dict get $windows $layer] {lrange $window 0 1}]
  foreach stretch [closed_stretches [$die xMin] [$die xMax] $spans] {
    lappend lines [rect [lindex $stretch 0] [$die yMin] [lindex $stretch 1] $top]
  }
  lappend lines [rect [$die xMin] $top [$die xMax] [$die yMax]]
}
lappend lines "    LAYER $top_layer ;"
foreach stretch [closed_stretches [$die yMin] [$die yMax] $open] {
  lappend lines [rect [$die xMin] [lindex $stretch 0] [$die xMax] [lindex $stretch 1]]
}
lappend lines "  END"

# splice the obstructions into the stock abstract
set in [open $stock]
set text [read $in]
close $in
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  utl::error FLW 963 "no obstruction section in the stock abstract"
}
set out [open $::env(ABSTRACT_FILE) w]
puts -nonewline $out [string range $text 0 $start]
puts $out [join $lines \n]
puts -nonewline $out [string range $text [expr {$end + 7}] end]
close $out
file delete $stock
utl::info FLW 964 "abstract: $bands reserved bands open on $top_layer, [dict size $windows] layers with pin windows"
