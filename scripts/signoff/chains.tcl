foreach lef $::env(OWNCHECK_LEFS) {
  read_lef $lef
}
read_def $::env(OWNCHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(OWNCHECK_CHAINS)

proc pin_point {pin} {
  if {[string match "*dbBTerm*" $pin]} {
    set box [[lindex [$pin getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list $x $y]
}

proc half_perimeter {pins} {
  if {[llength $pins] < 2} {
    return 0
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_pins {net} {
  return [concat [$net getITerms] [$net getBTerms]]
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set length [$wire getLength]
  if {![string is integer -strict $length]} {
    error "net [$net getName] gives a wire length of '$length'"
  }
  return $length
}

# CHAIN TRACE
# From a net, the chain goes on at the SI pin of a scan flop or the D pin of a lockup latch. Buffers and inverters
# that repair put on the way are passed. Returns the chain's next cells, the pins that stitching added (chain
# inputs, the scan output port, and repeaters that drive nothing else), the nets crossed and whether the scan
# output port was reached.
proc chain_pin {iterm} {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {([regexp {^SDF[HL]x} $cell] && $pin eq "SI") || ([regexp {^(DLL|DHL)x} $cell] && $pin eq "D")}]
}

proc repeater_input {iterm} {
  return [expr {[regexp {^(BUF|HB[0-9]|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] &&
                [[$iterm getMTerm] getName] eq "A"}]
}

# A repeater serves the chain alone when every load behind it is a chain input or a scan output.
proc chain_only {net depth} {
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [chain_pin $iterm]} {
      continue
    }
    if {![repeater_input $iterm] || ![chain_only [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

proc chain_followers {start port} {
  set found {}
  set added {}
  set nets {}
  set reached 0
  set pending [list $start]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set reached 1
        lappend added $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[chain_pin $iterm]} {
        lappend found [$iterm getInst]
        lappend added $iterm
      } elseif {[repeater_input $iterm]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
          if {[chain_only $out 0]} {
            lappend added $iterm
          }
        }
      }
    }
  }
  return [list $found $added $nets $reached]
}

set chain_nets {}
set stitch_pins {}
set chained [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    puts "DATA CHAIN $chain 0 0 missing_port"
    continue
  }
  set net [$in_port getNet]
  set flops 0
  set latches 0
  set status ok
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      set status "unconnected_after_[expr {$flops + $latches}]_cells"
      break
    }
    lassign [chain_followers $net $out_name] found added nets reached
    lappend chain_nets {*}$nets
    lappend stitch_pins {*}$added
    if {$reached && [llength $found] == 0} {
      break
    }
    if {[llength $found] != 1 || $reached} {
      set status "forks_or_ends_after_[expr {$flops + $latches}]_cells"
      break
    }
    set inst [lindex $found 0]
    if {[dict exists $seen [$inst getName]]} {
      set status loop
      break
    }
    dict set seen [$inst getName] 1
    dict set chained [$inst getName] 1
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      incr flops
      set net [[$inst findITerm QN] getNet]
    } else {
      incr latches
      set net [[$inst findITerm Q] getNet]
    }
  }
  puts "DATA CHAIN $chain $flops $latches $status"
}

# FLOPS OUTSIDE THE CHAINS
# Every scan flop of the function must be in a chain, and no spare flop may be.
set function_flops 0
set spare_flops 0
set left_out {}
set spares_in {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set in_chain [dict exists $chained $name]
  if {[string match $::env(OWNCHECK_SPARE_PATTERN) $name]} {
    incr spare_flops
    if {$in_chain} {
      lappend spares_in $name
    }
  } else {
    incr function_flops
    if {!$in_chain} {
      lappend left_out $name
    }
  }
}
puts "DATA FLOPS $function_flops $spare_flops [llength $left_out] [llength $spares_in]"
foreach name [lrange $left_out 0 4] {
  puts "DATA LEFT_OUT $name"
}
foreach name [lrange $spares_in 0 4] {
  puts "DATA SPARE_IN $name"
}

# WIRE LENGTH
# Stitching adds its pins to nets that mostly exist anyway. Its wire is what those pins add to the half perimeter
# of each net they join; a net that serves the chain alone counts whole, routed where it is.
set stitch_set [dict create]
foreach pin $stitch_pins {
  dict set stitch_set $pin 1
}
set stitch_estimate 0
set stitch_routed 0
foreach net [lsort -unique $chain_nets] {
  set all [net_pins $net]
  set rest {}
  foreach pin $all {
    if {![dict exists $stitch_set $pin]} {
      lappend rest $pin
    }
  }
  set added [expr {[half_perimeter $all] - [half_perimeter $rest]}]
  set stitch_estimate [expr {$stitch_estimate + $added}]
  set length [routed_length $net]
  if {[llength $rest] <= 1 && $length >= 0} {
    set stitch_routed [expr {$stitch_routed + $length}]
  } else {
    set stitch_routed [expr {$stitch_routed + $added}]
  }
}

set signal_estimate 0
set signal_routed 0
set routed_nets 0
set unrouted_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set estimate [half_perimeter [net_pins $net]]
  set signal_estimate [expr {$signal_estimate + $estimate}]
  set length [routed_length $net]
  if {$length >= 0} {
    incr routed_nets
    set signal_routed [expr {$signal_routed + $length}]
  } else {
    if {$estimate > 0} {
      incr unrouted_nets
    }
    set signal_routed [expr {$signal_routed + $estimate}]
  }
}
puts [format "DATA WIRE %.3f %.3f %.3f %.3f %d %d" [expr {double($stitch_estimate) / $dbu}] \
  [expr {double($signal_estimate) / $dbu}] [expr {double($stitch_routed) / $dbu}] \
  [expr {double($signal_routed) / $dbu}] $routed_nets $unrouted_nets]
puts "DATA END"
