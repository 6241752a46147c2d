# SCAN STITCH
# Chain i takes the i-th sixteenth of the scan flops from west to east, and ends where it starts, on the south
# edge by scan_in[i] and scan_out[i].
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

# Columns a few microns wide keep both the vertical and the sideways steps between flops short.
proc column_order {flops column_count} {
  set by_x [lsort -integer -index 1 $flops]
  set count [llength $by_x]
  set order {}
  for {set column 0} {$column < $column_count} {incr column} {
    set first [expr {$column * $count / $column_count}]
    set last [expr {($column + 1) * $count / $column_count - 1}]
    set members [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$column % 2 == 1} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

# Two-opt on an open path between fixed ends: a stretch is reversed where that shortens the path. Only nearby
# stretches are tried, because the column order is already close.
proc shorten_path {elements start end window} {
  set path [concat [list [end_element $start]] $elements [list [end_element $end]]]
  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $path $i] - ax ay
      lassign [lindex $path [expr {$i + 1}]] - bx by
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $path $j] - cx cy
        lassign [lindex $path [expr {$j + 1}]] - dx dy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
          lassign [lindex $path [expr {$i + 1}]] - bx by
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

# The SI pin joins a QN net that already reaches its loads, so a link costs the distance from the SI pin to the
# box around that net, not to the QN pin. Single flops are then moved along the path where that costs less.
proc net_box {iterm} {
  lassign [pin_location $iterm] x0 y0
  set x1 $x0
  set y1 $y0
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      lassign [pin_location $other] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

proc end_element {location} {
  lassign $location x y
  return [list {} $x $y {} $x $y $x $y]
}

proc link_cost {from to} {
  lassign $from - - - - x0 y0 x1 y1
  lassign $to - x y
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

proc relocate_flops {elements start end window} {
  set path [concat [list [end_element $start]] $elements [list [end_element $end]]]
  set count [llength $path]
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set k 1} {$k < $count - 1} {incr k} {
      set element [lindex $path $k]
      set before [lindex $path [expr {$k - 1}]]
      set after [lindex $path [expr {$k + 1}]]
      set saving [expr {[link_cost $before $element] + [link_cost $element $after] - [link_cost $before $after]}]
      set rest [lreplace $path $k $k]
      set best_gain 0
      set best_at -1
      set first [expr {max(0, $k - $window)}]
      set last [expr {min($count - 3, $k + $window)}]
      for {set i $first} {$i <= $last} {incr i} {
        if {$i == $k - 1} {
          continue
        }
        set left [lindex $rest $i]
        set right [lindex $rest [expr {$i + 1}]]
        set gain [expr {$saving - [link_cost $left $element] - [link_cost $element $right] + [link_cost $left $right]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_at $i
        }
      }
      if {$best_at >= 0} {
        set path [linsert $rest [expr {$best_at + 1}] $element]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS
set scan_flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    utl::error FLW 30 "cannot trace the clock of [$inst getName] to a port"
  }
  set domain [join $source :]
  lassign [pin_location [$inst findITerm QN]] x y
  lappend scan_flops [list $inst $x $y $domain {*}[net_box [$inst findITerm QN]]]
  dict incr domains $domain
}
set flop_count [llength $scan_flops]
utl::info FLW 31 "$flop_count scan flops in domains [dict get $domains]"

# CHAINS
set columns_per_chain 4
set by_x [lsort -integer -index 1 $scan_flops]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set first [expr {$chain * $flop_count / $SCAN_CHAINS}]
  set last [expr {($chain + 1) * $flop_count / $SCAN_CHAINS - 1}]
  set members [lrange $by_x $first $last]

  # The core clock's flops come first and the others last, since the TAP sits by the south edge where the
  # chain ends.
  set main_domain $SCAN_MAIN_CLOCK:rise
  set scan_in_location [port_location "${SCAN_IN_PORT}\[$chain\]"]
  set scan_out_location [port_location "${SCAN_OUT_PORT}\[$chain\]"]
  set main [column_order [lsearch -all -inline -exact -index 3 $members $main_domain] $columns_per_chain]
  set others {}
  foreach domain [lsort [dict keys $domains]] {
    set group [lsearch -all -inline -exact -index 3 $members $domain]
    if {$domain ne $main_domain && [llength $group] > 0} {
      lappend others {*}[shorten_path [column_order $group 2] [lrange [lindex $main end] 1 2] $scan_out_location 30]
    }
  }
  set main_end [expr {[llength $others] > 0 ? [lrange [lindex $others 0] 1 2] : $scan_out_location}]
  set main [shorten_path $main $scan_in_location $main_end 60]
  set ordered [concat [relocate_flops $main $scan_in_location $main_end 40] $others]

  # A chain must not end on a synchroniser's first stage, so such a flop trades places with the one before it.
  set tail [expr {[llength $ordered] - 1}]
  while {$tail > 0 && [string match $SYNCHRONIZER_FIRST_STAGE [[lindex $ordered $tail 0] getName]]} {
    set before [expr {$tail - 1}]
    if {[lindex $ordered $before 3] ne [lindex $ordered $tail 3]} {
      break
    }
    set swap [lindex $ordered $tail]
    lset ordered $tail [lindex $ordered $before]
    lset ordered $before $swap
    set tail $before
  }
  if {[string match $SYNCHRONIZER_FIRST_STAGE [[lindex $ordered end 0] getName]]} {
    utl::error FLW 32 "chain $chain would end on synchroniser stage [[lindex $ordered end 0] getName]"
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
# Leaf buffers drive runs of neighbouring flops along each chain, one buffer a chain drives the leaves, and a
# root buffer by the port drives the chain buffers and the clock gates.
set scan_enable_net [port_net $SCAN_ENABLE_PORT]
set root_master [$db findMaster $SCAN_ENABLE_ROOT_BUFFER]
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
set root_loads $other_loads
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set chain_buffer [odb::dbInst_create $block $buffer_master scan_enable_chain_$chain]
  set chain_net [odb::dbNet_create $block scan_enable_chain_${chain}_net]
  [$chain_buffer findITerm A] connect $root_net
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
  lappend root_loads [$chain_buffer findITerm A]
}
foreach iterm $other_loads {
  $iterm disconnect
  $iterm connect $root_net
}
set port_box [[lindex [[$block findBTerm $SCAN_ENABLE_PORT] getBPins] 0] getBBox]
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + 2 * $dbu}]
$root setPlacementStatus PLACED
global_connect
utl::info FLW 34 "$SCAN_CHAINS chains, $lockup_count lockup latches, $buffer_count scan enable buffers"

# STITCH LENGTH
# Distance from each SI pin to the box of the net that now drives it, a close guess of the wire that stitching
# adds, against the placer's wire length of the whole design.
set stitch_length 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set path [concat [list [end_element [port_location "${SCAN_IN_PORT}\[$chain\]"]]] [lindex $chains $chain] \
    [list [end_element [port_location "${SCAN_OUT_PORT}\[$chain\]"]]]]
  for {set i 1} {$i < [llength $path]} {incr i} {
    incr stitch_length [link_cost [lindex $path [expr {$i - 1}]] [lindex $path $i]]
  }
}
set signal_length 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] > 1} {
    incr signal_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}
utl::info FLW 37 [format "scan stitching adds about %.0f um of wire, %.1f%% of the %.0f um of signal nets" \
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
