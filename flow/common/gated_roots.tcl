# gated-clock roots
# The tree builder gives the root of every gated clock the main root's buffer (BUFx24). Most gates drive a
# few leaf buffers close by, so each root is resized to the smallest buffer whose output slew at SS stays
# within GATED_ROOT_SLEW_PS. Side by side, BUFx24 roots made the supply's worst spots.
set root_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set slew_limit $::env(GATED_ROOT_SLEW_PS)
set block [ord::get_db_block]
set resized [dict create]
set kept 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} {
    continue
  }
  set root [lindex $loads 0]
  set name [$root getName]
  set original [[$root getMaster] getName]
  set suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} $original] 0]
  set chosen $original
  foreach size $root_sizes {
    set master $size$suffix
    replace_cell $name $master
    if {[get_property [get_pins $name/Y] slew_max] <= $slew_limit} {
      set chosen $master
      break
    }
  }
  if {$chosen ne [[$root getMaster] getName]} {
    replace_cell $name $chosen
  }
  if {$chosen eq $original} {
    incr kept
  } else {
    dict incr resized $chosen
  }
}
set counts {}
dict for {master count} $resized {
  lappend counts "$count to $master"
}
utl::info FLW 980 "gated-clock roots: [join $counts {, }]; $kept kept"
