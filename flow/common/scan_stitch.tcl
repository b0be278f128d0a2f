# Scan chains by location, after the first global placement. Each clock domain gets its own chains and
# ports (SCAN_CHAINS holds the domain's clock port and the indices of its scan_in and scan_out bits).
# A chain runs north up the west half of its strip and back south down the east half, so that both of
# its ends lie near the pin edge. The kit's scan flip-flop has only QN, so every stage inverts.
global clock_sources
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {}
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source ""
  set driver [driver_of $net]
  if {[lindex $driver 0] eq "port"} {
    set source [lindex $driver 1]
  } elseif {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input A
    }
    if {$input ne ""} {
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream ne "NULL"} {
        set source [clock_source $upstream]
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

proc block_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the net behind the one buffer that a net drives, or NULL
proc buffer_output {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm Y] getNet]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "no port $name"
  }
  return $bterm
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan flip-flops by clock domain, with their centres
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  set box [$inst getBBox]
  dict lappend domains $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : "*sync_q1*"}]

dict for {source flops} $domains {
  if {![dict exists $::env(SCAN_CHAINS) $source]} {
    utl::error FLW 942 "[llength $flops] scan flip-flops on clock '$source', which has no chains"
  }
  set chains [dict get $::env(SCAN_CHAINS) $source]
  set count [llength $chains]
  set flops [lsort -integer -index 1 $flops]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $up $down] {lindex $entry 0}]

    # no chain ends on a synchronizer's first stage
    if {[string match $avoid_last [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set port [lindex $chains $chain]
    set scan_in [port_net "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }

    # Where the port already leads into a hardened block's chain (each tile's, at the top), the block
    # keeps its scan input as the RTL connects it, and the flip-flops go between the block's scan output
    # and the scan output port. The port's own buffers, where placement added them, stay behind them.
    set behind $net
    while {![llength [block_loads $behind]] && [set next [buffer_output $behind]] ne "NULL"} {
      set behind $next
    }
    if {[llength [block_loads $behind]]} {
      set scan_out [port_net "scan_out\[$port\]"]
      set tail [$scan_out getNet]
      while {[lindex [set driver [driver_of $tail]] 0] eq "pin" && ![[[[lindex $driver 1] getInst] getMaster] isBlock]} {
        set tail [[[[lindex $driver 1] getInst] findITerm A] getNet]
      }
      if {[lindex $driver 0] ne "pin"} {
        utl::error FLW 945 "scan_out\[$port\] is not driven by a hardened block"
      }
      set block_out [lindex $driver 1]
      $block_out disconnect
      set net [odb::dbNet_create $block "[[$block_out getInst] getName]_scan_out_$port"]
      $block_out connect $net
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
      }
      foreach iterm [$tail getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      foreach bterm [$tail getBTerms] {
        $bterm disconnect
        $bterm connect $net
      }
      odb::dbNet_destroy $tail
      utl::info FLW 944 "scan chain $port on $source: [llength $order] flip-flops behind [[$block_out getInst] getName]"
      continue
    }

    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }

    # the RTL ties the scan output low, and the chain's last stage takes over the port
    set scan_out [port_net "scan_out\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    utl::info FLW 943 "scan chain $port on $source: [llength $order] flip-flops"
  }
}
