source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# chain ends
# The stitcher swaps only the last two flip-flops, which leaves a chain on a synchronizer's first stage
# where two of them meet at its end (the status synchronizer of the fabric chain). The nearest flip-flop
# ahead of them is moved to the end instead.
set block [ord::get_db_block]
set avoid [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : "*sync_q1*"}]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  # back through the port's buffers to the chain's last stage
  set end_net [$bterm getNet]
  set port_load $bterm
  set last {}
  while {$last eq ""} {
    set buffer {}
    foreach iterm [$end_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master]} {
        set last [$iterm getInst]
      } elseif {[string match BUF* $master]} {
        set buffer [$iterm getInst]
      }
    }
    if {$last ne "" || $buffer eq ""} {
      break
    }
    set port_load [$buffer findITerm A]
    set end_net [$port_load getNet]
  }
  if {$last eq "" || ![string match $avoid [$last getName]]} {
    continue
  }

  # walk back to the nearest flip-flop that is no first stage, noting the stage behind it
  set behind $last
  set moved ""
  while {$moved eq ""} {
    set driver ""
    foreach iterm [[[$behind findITerm SI] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 980 "[$bterm getName]: no flip-flop ahead of [$behind getName] to end the chain"
    }
    if {[string match $avoid [$driver getName]]} {
      set behind $driver
    } else {
      set moved $driver
    }
  }

  set moved_in [[$moved findITerm SI] getNet]
  set moved_out [[$moved findITerm QN] getNet]
  [$behind findITerm SI] disconnect
  [$behind findITerm SI] connect $moved_in
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $end_net
  $port_load disconnect
  $port_load connect $moved_out
  utl::info FLW 981 "[$bterm getName]: [$moved getName] moved to the end of the chain"
}

source $::env(PROJECT_ROOT)/flow/common/scan_out_buffers.tcl
