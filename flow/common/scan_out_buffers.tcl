# Each scan output gets a buffer of its own at its pin once the chains are stitched, so that the port
# meets no logic: the chain's last stage also drives functional loads. The port keeps its net, which
# carries its name, and the chain's end moves to a new one.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set chain_end [odb::dbNet_create $block "scan_out_chain_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_end
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $net
  set pin [$bterm getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
global_connect
