# SCAN STITCH
# Chain i holds a stripe of the die, about the i-th sixteenth of the scan flops from west to east, and starts and
# ends on the south edge by scan_in[i] and scan_out[i].
source $FLOW_DIR/place_scan_order.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    switch -regexp -- [$master getName] {
      {^ICG} {set input CLK}
      {^(BUF|HB|CKBUF)} {set input A}
      {^(INV|CKINV)} {set input A; set inverted [expr {!$inverted}]}
      default {return {}}
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return {}
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Box of the net on a pin, ports included, before stitching adds to it.
proc net_box {iterm} {
  lassign [pin_location $iterm] x0 y0
  set x1 $x0
  set y1 $y0
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list $x0 $y0 $x1 $y1]
  }
  set points {}
  foreach other [$net getITerms] {
    lappend points [pin_location $other]
  }
  foreach bterm [$net getBTerms] {
    lappend points [port_location [$bterm getName]]
  }
  foreach point $points {
    lassign $point x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# SCAN FLOPS
# Spare flops are scan cells too, but join no chain until an ECO takes one.
set scan_flops {}
set domains {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $SPARE_PATTERN [$inst getName]]} {
    incr spare_flops
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    utl::error FLW 30 "cannot trace the clock of [$inst getName] to a port"
  }
  set domain [join $source :]
  lassign [pin_location [$inst findITerm SI]] x y
  lappend scan_flops [list $inst $x $y $domain {*}[net_box [$inst findITerm QN]]]
  dict incr domains $domain
}
set flop_count [llength $scan_flops]
utl::info FLW 31 "$flop_count scan flops in domains [dict get $domains], $spare_flops spare flops left out"

# STRIPES
# The flops of each other clock (the TAP's) stay together in the stripe that holds their middle one, and the main
# clock's flops fill the rest of every stripe.
set main_domain $SCAN_MAIN_CLOCK:rise
set by_x [lsort -integer -index 1 $scan_flops]
set stripe_groups [lrepeat $SCAN_CHAINS {}]
set stripe_sizes {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  lappend stripe_sizes [expr {($chain + 1) * $flop_count / $SCAN_CHAINS - $chain * $flop_count / $SCAN_CHAINS}]
}
foreach domain [lsort [dict keys $domains]] {
  if {$domain eq $main_domain} {
    continue
  }
  set positions [lsearch -all -exact -index 3 $by_x $domain]
  set middle [lindex $positions [expr {[llength $positions] / 2}]]
  set chain [expr {$middle * $SCAN_CHAINS / $flop_count}]
  lset stripe_groups $chain [concat [lindex $stripe_groups $chain] [list [lsearch -all -inline -exact -index 3 $by_x $domain]]]
  lset stripe_sizes $chain [expr {[lindex $stripe_sizes $chain] - [llength $positions]}]
}
set main_flops [lsearch -all -inline -exact -index 3 $by_x $main_domain]

# CHAINS
# Other clocks' flops close their chain behind the main clock's, each group behind one lockup latch. A chain is
# ordered from its end backwards, so that each part ends at the first SI pin of the part after it. The main
# clock's parts of all chains are then improved together, and may trade flops across the stripes' borders. A
# second round orders each part again with the flops that it holds then, and trades again.
set parts {}
set tails {}
set first 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set last [expr {$first + [lindex $stripe_sizes $chain] - 1}]
  set main [lrange $main_flops $first $last]
  set first [expr {$last + 1}]

  set end [port_location "${SCAN_OUT_PORT}\[$chain\]"]
  set barred_last $SYNCHRONIZER_FIRST_STAGE
  set tail {}
  foreach group [lreverse [lindex $stripe_groups $chain]] {
    set tail [concat [scan_order::order_chain $group {} $end $barred_last] $tail]
    set end [lrange [lindex $tail 0] 1 2]
    set barred_last ""
  }
  lappend parts [list $main [port_location "${SCAN_IN_PORT}\[$chain\]"] $end $barred_last]
  lappend tails $tail
}

set exchange_slack 10    ;# flops that a part may hold over or under its length while trading
foreach round {1 2} {
  set ordered_parts {}
  foreach part $parts {
    lassign $part main start end barred_last
    lappend ordered_parts [list [scan_order::order_chain $main $start $end $barred_last] $start $end $barred_last]
  }
  set mains [scan_order::exchange_between_parts $ordered_parts [lmap tail $tails {llength $tail}] $exchange_slack]
  set parts [lmap part $parts main $mains {lreplace $part 0 0 $main}]
}

set chains {}
foreach main $mains tail $tails {
  set ordered [concat $main $tail]
  if {[string match $SYNCHRONIZER_FIRST_STAGE [[lindex $ordered end 0] getName]]} {
    utl::error FLW 32 "a chain would end on synchroniser stage [[lindex $ordered end 0] getName]"
  }
  lappend chains $ordered
}

# SCAN PORTS
# The RTL ties scan_out low. That tie and any buffer behind it are taken out before the chain drives the port.
proc remove_port_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    set loaded 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set loads 0
        foreach other [$input getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
          remove_port_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 33 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# STITCH
set lockup_count 0
set scan_description {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set ordered [lindex $chains $chain]
  set previous_net [port_net "${SCAN_IN_PORT}\[$chain\]"]
  set previous_domain ""
  set previous_inst ""
  set cells {}
  foreach element $ordered {
    lassign $element inst x y domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      lassign [split $previous_domain :] clock edge
      set latch_master [$db findMaster [expr {$edge eq "rise" ? $LOCKUP_LATCH_RISING : $LOCKUP_LATCH_FALLING}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockup_count"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockup_count}_q"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend cells [list [$latch getName] [$latch_master getName] $clock $edge lockup]
      set previous_net $latch_net
      incr lockup_count
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous_net
    }
    lassign [split $domain :] clock edge
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $clock $edge flop]
    set previous_domain $domain
    set previous_inst $inst
  }
  set out_net [port_net "${SCAN_OUT_PORT}\[$chain\]"]
  set out_bterm [$block findBTerm "${SCAN_OUT_PORT}\[$chain\]"]
  remove_port_driver $out_net
  $out_bterm disconnect
  $out_bterm connect $previous_net
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  lappend scan_description $cells
}
global_connect

# SCAN ENABLE TREE
# Leaf buffers drive runs of neighbouring flops along each chain, one buffer a chain drives the leaves, branch
# buffers drive the chain buffers and the clock gates, and a root buffer by the port drives the branches.
set scan_enable_net [port_net $SCAN_ENABLE_PORT]
$scan_enable_net setDoNotTouch 0
set root_master [$db findMaster $SCAN_ENABLE_ROOT_BUFFER]
set chain_master [$db findMaster $SCAN_ENABLE_CHAIN_BUFFER]
set buffer_master [$db findMaster $SCAN_ENABLE_BUFFER]
set other_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend other_loads $iterm
  }
}

proc place_at_centroid {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

set root [odb::dbInst_create $block $root_master scan_enable_root]
set root_net [odb::dbNet_create $block scan_enable_root_net]
[$root findITerm A] connect $scan_enable_net
[$root findITerm Y] connect $root_net
set buffer_count 1

# One branch buffer serves each group of neighbouring chains and the clock gates over the same part of the width,
# so that no net of the tree spans the whole die.
set chains_per_branch [expr {$SCAN_CHAINS / $SCAN_ENABLE_BRANCHES}]
set core [$block getCoreArea]
set branch_width [expr {double([$core xMax] - [$core xMin]) / $SCAN_ENABLE_BRANCHES}]
set branch_nets {}
set branch_loads {}
for {set branch 0} {$branch < $SCAN_ENABLE_BRANCHES} {incr branch} {
  set branch_buffer [odb::dbInst_create $block $chain_master scan_enable_branch_$branch]
  set branch_net [odb::dbNet_create $block scan_enable_branch_${branch}_net]
  [$branch_buffer findITerm A] connect $root_net
  [$branch_buffer findITerm Y] connect $branch_net
  lappend branch_nets $branch_net
  lappend branch_loads {}
  incr buffer_count
}
foreach iterm $other_loads {
  lassign [pin_location $iterm] x y
  set branch [expr {min($SCAN_ENABLE_BRANCHES - 1, max(0, int(($x - [$core xMin]) / $branch_width)))}]
  $iterm disconnect
  $iterm connect [lindex $branch_nets $branch]
  lset branch_loads $branch [concat [lindex $branch_loads $branch] [list $iterm]]
}

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set branch [expr {min($SCAN_ENABLE_BRANCHES - 1, $chain / $chains_per_branch)}]
  set chain_buffer [odb::dbInst_create $block $chain_master scan_enable_chain_$chain]
  set chain_net [odb::dbNet_create $block scan_enable_chain_${chain}_net]
  [$chain_buffer findITerm A] connect [lindex $branch_nets $branch]
  [$chain_buffer findITerm Y] connect $chain_net
  incr buffer_count
  set flops {}
  foreach element [lindex $chains $chain] {
    lappend flops [lindex $element 0]
  }
  set leaf_pins {}
  for {set first 0} {$first < [llength $flops]} {incr first $SCAN_ENABLE_LEAF_FANOUT} {
    set leaf [odb::dbInst_create $block $buffer_master scan_enable_leaf_${chain}_$first]
    set leaf_net [odb::dbNet_create $block scan_enable_leaf_${chain}_${first}_net]
    [$leaf findITerm A] connect $chain_net
    [$leaf findITerm Y] connect $leaf_net
    incr buffer_count
    set pins {}
    foreach inst [lrange $flops $first [expr {$first + $SCAN_ENABLE_LEAF_FANOUT - 1}]] {
      set pin [$inst findITerm SE]
      $pin disconnect
      $pin connect $leaf_net
      lappend pins $pin
    }
    place_at_centroid $leaf $pins
    lappend leaf_pins [$leaf findITerm A]
  }
  place_at_centroid $chain_buffer $leaf_pins
  lset branch_loads $branch [concat [lindex $branch_loads $branch] [list [$chain_buffer findITerm A]]]
}
for {set branch 0} {$branch < $SCAN_ENABLE_BRANCHES} {incr branch} {
  place_at_centroid [$block findInst scan_enable_branch_$branch] [lindex $branch_loads $branch]
}
set port_box [[lindex [[$block findBTerm $SCAN_ENABLE_PORT] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * $dbu}]
$root setPlacementStatus PLACED
global_connect

# Repair leaves the tree as built: its cells and nets are set dont-touch, so that timing repair neither resizes nor
# rebuffers them.
set tree_nets [list $scan_enable_net $root_net]
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
}
foreach net [lsort -unique $tree_nets] {
  $net setDoNotTouch 1
}
utl::info FLW 34 "$SCAN_CHAINS chains, $lockup_count lockup latches, $buffer_count scan enable buffers"

# STITCH LENGTH
# What each SI pin adds to the box of the net that now drives it, a close guess of the wire that stitching adds,
# against the half perimeters of all signal and clock nets.
set stitch_length 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set ordered [lindex $chains $chain]
  lassign [port_location "${SCAN_IN_PORT}\[$chain\]"] x y
  lassign [lindex $ordered 0] - first_x first_y
  incr stitch_length [expr {abs($first_x - $x) + abs($first_y - $y)}]
  foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
    incr stitch_length [scan_order::box_distance [lrange $from 4 7] {*}[lrange $to 1 2]]
  }
  incr stitch_length [scan_order::box_distance [lrange [lindex $ordered end] 4 7] \
    {*}[port_location "${SCAN_OUT_PORT}\[$chain\]"]]
}
set signal_length 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [port_location [$bterm getName]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1} {
    incr signal_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}
utl::info FLW 37 [format "scan stitching adds about %.0f um of wire, %.2f%% of the %.0f um of signal nets" \
  [expr {double($stitch_length) / $dbu}] [expr {100.0 * $stitch_length / $signal_length}] \
  [expr {double($signal_length) / $dbu}]]

set lengths {}
foreach cells $scan_description {
  lappend lengths [llength [lsearch -all -index 4 $cells flop]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 35 "chain lengths $shortest to $longest"
if {$longest - $shortest > 1} {
  utl::error FLW 36 "chain lengths differ by more than one flop"
}
