# one copy of a unit for the miter: RTL_DIR, TOP, UNIT, UNIT_MODULE, CUT, NAME and OUT come from the
# environment, and EXPOSE may name more wires of the unit to bring out
set rtl_dir $::env(RTL_DIR)
set top $::env(TOP)
set unit $::env(UNIT)
set cut $::env(CUT)
set name $::env(NAME)
set out $::env(OUT)
set here [file dirname [file normalize [info script]]]

set files [list $here/cfp_clock_gate.sv]
foreach file {cfp_add cfp_csa_tree cfp_mul cfp_cordic_stage cfp_cordic cfp_const_mul_inv2pi_q cfp_const_mul_inv2pi_t
              cfp_const_mul_invln2_16 cfp_const_mul_ln2_16 cfp_const_mul_ln2_24 cfp_const_mul_twopi_q
              cfp_strike_rot cfp_cma cfp_ctx_rf cfp_tile_params cfp_node_gen cfp_seq cfp_strike_acc cfp_tile} {
  lappend files $rtl_dir/$file.sv
}

# output ports of the unit, from the unit elaborated alone
if {$unit ne ""} {
  yosys read_slang {*}$files --top $::env(UNIT_MODULE)
  yosys tee -q -o $out/$name.ports.txt select -list $::env(UNIT_MODULE)/o:*
  yosys design -reset
}

yosys read_slang {*}$files --top $top
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys write_json $out/$name.raw.json
yosys design -reset

exec python3 $here/gate_to_enable.py $out/$name.raw.json $out/$name.enable.json
file delete $out/$name.raw.json
yosys read_json $out/$name.enable.json
yosys hierarchy -top $top
yosys cd $top

# in the parent, the unit's outputs become the ports and its data inputs are cut free
if {$unit ne ""} {
  set unit_outputs [list]
  foreach line [split [string trim [exec cat $out/$name.ports.txt]] "\n"] {
    lappend unit_outputs [lindex [split $line /] end]
  }
  if {[info exists ::env(EXPOSE)]} {
    lappend unit_outputs {*}$::env(EXPOSE)
  }
  yosys delete -port o:*
  foreach wire $unit_outputs {
    yosys expose w:$unit.$wire
    yosys rename $unit.$wire ${unit}_$wire
  }
  foreach wire $cut {
    yosys expose -cut w:$unit.$wire
    yosys delete -port w:$unit.$wire
    yosys rename $unit.$wire.i cut_$wire
  }
}

yosys opt_clean -purge
yosys memory -nomap
yosys memory_map
yosys opt_clean -purge
yosys splitcells
yosys opt_clean -purge

# registers of a bare unit that a miter compares besides its outputs
if {$unit eq "" && [info exists ::env(EXPOSE)]} {
  foreach wire $::env(EXPOSE) {
    set pattern [string map {[ ? ] ?} $wire]
    yosys expose w:$pattern
    yosys rename $wire internal_[string map {[ _ ] _} $wire]
  }
  # bits of those registers that nothing reads were removed, so tie them to 0 in both copies
  yosys setundef -undriven -zero
}
yosys cd ..
yosys rename $top $name
yosys tee -q -o $out/$name.stat.txt stat
yosys write_rtlil $out/$name.il
yosys write_json $out/$name.json
file delete $out/$name.enable.json
