# SCAN FLOPS
# Every DFFHQN becomes its SDFH twin with SE on scan_en. SDFH has only QN, as DFFHQN has, so the function is kept
# and the chains invert at every flop. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
array set scan_twin $SCAN_SWAP_MAP
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_.*)$} $master_name -> base vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster $scan_twin($base)_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 20 "no scan twin $scan_twin($base)_$vt for [$inst getName]"
  }
  # The twin has two more pins, which odb's swapMaster refuses, so the instance is made again under its name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
utl::info FLW 21 "$swapped flops swapped to scan flops"
utl::info FLW 22 "[llength $kept] registers stay out of scan: [join $kept {, }]"
