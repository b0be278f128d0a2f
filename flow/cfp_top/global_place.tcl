set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# egress reset synchronizer
# It goes to the east end of the spine with the gates between it and price_valid, and is held there
# through global placement. The placer otherwise keeps it by the west synchronizer, which shares its reset
# input, and the synchronized reset then crosses the die to the port.
set sequential {^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)}
set synchronizer {}
foreach inst [$block getInsts] {
  if {[string match u_egress_reset_sync.* [$inst getName]]} {
    lappend synchronizer $inst
  }
}
if {[llength $synchronizer] == 0} {
  utl::error FLW 975 "egress reset synchronizer not found"
}

# gates driven by the synchronizer
set driven [dict create]
set front $synchronizer
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        set master [$gate getMaster]
        if {[$load isInputSignal] && ![$master isBlock] && ![regexp $sequential [$master getName]]
            && ![dict exists $driven [$gate getName]]} {
          dict set driven [$gate getName] $gate
          lappend next $gate
        }
      }
    }
  }
  set front $next
}

# of those, the gates that drive price_valid or the synchronizer's own inputs
set port [$block findBTerm price_valid]
set front [list [$port getNet]]
foreach inst $synchronizer {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
}
set moved $synchronizer
set seen [dict create]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $driven [$gate getName]] && ![dict exists $seen [$gate getName]]} {
        dict set seen [$gate getName] 1
        lappend moved $gate
        foreach input [$gate getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
  }
  set front $next
}

# Firm cells may overlap here. Detailed placement legalizes them once they are released.
set east [expr {[$core xMax] - 5 * $dbu}]
set y [[$port getBBox] yMin]
foreach inst $moved {
  $inst setLocation $east $y
  $inst setPlacementStatus FIRM
}
utl::info FLW 976 "egress reset synchronizer: [llength $moved] cells held at the price pins"

# repeaters for the reset input
# rst_core_n reaches the east synchronizer through evenly spaced buffers, held in place and kept from
# repair. The resizer's own buffering of this net took 1.2 ns for the 1 mm, against the 937.5 ps bound.
set reset [$block findNet rst_core_n]
set loads {}
foreach iterm [$reset getITerms] {
  if {[lsearch -exact $moved [$iterm getInst]] >= 0} {
    lappend loads $iterm
  }
}
set repeater [[ord::get_db] findMaster $::env(RESET_REPEATER)]
set west [expr {[[[$block findBTerm rst_core_n] getBBox] xMax] + 5 * $dbu}]
set count [expr {int(ceil(double($east - $west) / ($::env(RESET_REPEATER_PITCH) * $dbu)))}]
set step [expr {($east - $west) / $count}]
set driver $reset
set chain {}
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $repeater reset_repeater_$index]
  set net [odb::dbNet_create $block reset_repeater_${index}_out]
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$west + $index * $step}] $y
  $buffer setPlacementStatus FIRM
  lappend chain $buffer $net
  set driver $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driver
}
foreach {buffer net} $chain {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
utl::info FLW 978 "rst_core_n: $count repeaters to [llength $loads] synchronizer pins"
