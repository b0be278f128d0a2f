proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# signal ports in the order of the name patterns, each bus from bit 0 up
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set group [lsearch -all -inline -glob $names $pattern]
    foreach name [lsort -command compare_bits $group] {
      if {$name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  foreach name $names {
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
