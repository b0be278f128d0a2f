proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# signal ports in the order of the name patterns, each bus from bit 0 up; a port that an earlier
# pattern took is not taken again
proc ordered_ports_of {patterns {taken {}}} {
  set ordered {}
  foreach pattern $patterns {
    set group [lsearch -all -inline -glob [signal_ports] $pattern]
    foreach name [lsort -command compare_bits $group] {
      if {$name ni $ordered && $name ni $taken} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# the same for all signal ports, each of which must match a pattern
proc ordered_ports {patterns} {
  set ordered [ordered_ports_of $patterns]
  foreach name [signal_ports] {
    if {$name ni $ordered} {
      utl::error FLW 901 "port $name matches no pin group"
    }
  }
  return $ordered
}

proc compare_bits {a b} {
  set base_a [regsub {\[[0-9]+\]$} $a ""]
  set base_b [regsub {\[[0-9]+\]$} $b ""]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {[bit_index $a] - [bit_index $b]}]
}
