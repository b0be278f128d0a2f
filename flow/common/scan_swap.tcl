# Every plain flip-flop becomes its scan twin, in place and under its own name. The kit's scan flip-flop
# has only an inverted output, like the plain one that synthesis was limited to, so the data path is unchanged.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 911 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

set swapped 0
foreach inst $plain {
  regexp {^DFFHQNx([0-9])_(.*)$} [[$inst getMaster] getName] -> size library
  set twin [$db findMaster SDFHx${size}_$library]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 913 "scan swap: $swapped flip-flops replaced by scan flip-flops"

# Each swap destroys and recreates a flip-flop, which drops the exceptions that name it (the crossing
# bounds among them), so the stage's constraints are read again onto the new instances.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
