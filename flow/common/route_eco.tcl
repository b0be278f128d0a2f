# Last repair on the routed and filled layout, timed with its extracted wires at both corners. Only the
# nets of cells that the repair adds, resizes or moves lose their wires and are routed again.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
set_dont_use $::env(ECO_DONT_USE)
set_thread_count $::env(NUM_CORES)

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
# input ports whose net reaches other cells than one buffer
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $::env(ECO_CLOCK_PORTS)} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
  if {[llength $loads] > 1 || ([llength $loads] == 1 && ![string match BUF* [[lindex $loads 0] getName]])} {
    lappend unbuffered $net
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 991 "eco: setup $setup ps, hold $hold ps before the repair"

# A layout that meets timing with the setup margin in hand is written as it stands: the repair would only
# pad hold to its margin. The margin covers the difference from the sign-off command's own extraction.
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0 && ![llength $unbuffered]} {
  utl::info FLW 992 "eco: nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit
}

# placement before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The ports' own buffers stay: the repair may otherwise take one out, and a port then meets logic.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

remove_fillers
global_route -start_incremental
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# An input port that the earlier repairs left driving logic gets a buffer of its own again.
foreach net $unbuffered {
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) -buffer_name port_buffer \
    -net_name port_net]
  $buffer setDoNotTouch 1
}
utl::info FLW 993 "eco: [llength $unbuffered] input ports buffered again"
detailed_placement

# nets of new, resized or moved cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 990 "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)
