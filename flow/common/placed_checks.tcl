# Gate on a placed design: every endpoint constrained, every constraint matching something, legal
# placement of cells and macros, and every supply pin on its net. Exits non-zero when any
# fault is found, after listing all of them.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set faults 0
proc fault {what} {
  global faults
  incr faults
  puts "FAIL $what"
}

# constraints: the reader warns of a name that matches nothing, and check_setup of what is left
# unconstrained or unclocked; both are gates here
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set text [utl::redirectStringEnd]
puts -nonewline $text
set unmatched [regexp -all -line {^\[?WARNING STA|^Warning:} $text]
if {$unmatched > 0} {
  fault "constraints: $unmatched warnings while reading [file tail $::env(CHECK_SDC)]"
}

utl::redirectStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
set text [utl::redirectStringEnd]
puts -nonewline $text
set gaps [regexp -all -line {^\[?WARNING STA|^Warning:} $text]
if {$gaps > 0} {
  fault "constraints: check_setup reports $gaps kinds of gap"
}

# placement, macros included
if {[catch {check_placement -verbose} message]} {
  fault "placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro: [$inst getName] not placed inside the die"
  }
}

# supplies: every supply pin on a supply net, and each supply net in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fault "supply: $floating supply pins on no supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fault "supply: [$net getName]: $message"
    }
  }
}

if {$faults > 0} {
  puts "placed checks: FAIL ($faults)"
  exit 1
}
puts "placed checks: PASS"
