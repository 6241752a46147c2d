# CHAIN ORDER
# A chain is ordered as a path that may cost differently in each direction. The link from flop a to flop b costs
# the distance from the SI pin of b to the box of the net on the QN pin of a, since that net already runs to its
# loads and the SI pin only widens it. A port node stands for the two ends of a path: its SI pin is the end and its
# box the start.
namespace eval scan_order {
  variable count 0
  variable si_x {}
  variable si_y {}
  variable boxes {}
  variable successors {}
  variable predecessors {}
}

proc scan_order::box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

proc scan_order::cost {a b} {
  variable si_x
  variable si_y
  variable boxes
  lassign [lindex $boxes $a] x0 y0 x1 y1
  set x [lindex $si_x $b]
  set y [lindex $si_y $b]
  return [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
}

# CANDIDATE LINKS
# Each flop keeps its nearest successors and predecessors by cost, and the flops with the nearest SI pins. The
# second list matters where many flops sit inside a few wide net boxes: their nearest by cost are then all the
# same few flops, and an assignment over such links alone can fail. Successors are sought in a band of rows
# around the flop, predecessors among the net boxes that reach into a band around its SI pin, and a band widens
# until nothing outside it can be nearer than the candidates in it.
proc scan_order::nearest {candidates nearest band} {
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$nearest - 1}]]
  if {[llength $candidates] < $nearest || [lindex $candidates end 0] > $band} {
    return {}
  }
  return [lmap entry $candidates {lindex $entry 1}]
}

proc scan_order::find_candidates {by_cost by_pin} {
  variable count
  variable si_x
  variable si_y
  variable boxes
  variable successors
  variable predecessors
  set by_cost [expr {min($by_cost, $count - 1)}]
  set by_pin [expr {min($by_pin, $count - 1)}]
  set by_y {}
  set by_bottom {}
  for {set node 0} {$node < $count} {incr node} {
    lappend by_y [list [lindex $si_y $node] $node]
    lappend by_bottom [list [lindex $boxes $node 1] $node]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set ys [lmap entry $by_y {lindex $entry 0}]
  set by_bottom [lsort -integer -index 0 $by_bottom]
  set bottoms [lmap entry $by_bottom {lindex $entry 0}]

  set successors {}
  set neighbours {}
  for {set a 0} {$a < $count} {incr a} {
    set x [lindex $si_x $a]
    set y [lindex $si_y $a]
    lassign [lindex $boxes $a] - y0 - y1
    for {set band 4000} {1} {set band [expr {2 * $band}]} {
      set first [expr {max(0, [lsearch -sorted -integer -bisect $ys [expr {min($y, $y0) - $band}]])}]
      set last [lsearch -sorted -integer -bisect $ys [expr {max($y, $y1) + $band}]]
      set costs {}
      set distances {}
      foreach entry [lrange $by_y $first $last] {
        set b [lindex $entry 1]
        if {$b != $a} {
          lappend costs [list [cost $a $b] $b]
          lappend distances [list [expr {abs([lindex $si_x $b] - $x) + abs([lindex $entry 0] - $y)}] $b]
        }
      }
      set nearest_by_cost [nearest $costs $by_cost $band]
      set nearest_by_pin [nearest $distances $by_pin $band]
      if {[llength $nearest_by_cost] > 0 && [llength $nearest_by_pin] > 0} {
        break
      }
    }
    lappend successors [lsort -unique -integer [concat $nearest_by_cost $nearest_by_pin]]
    lappend neighbours $nearest_by_pin
  }

  set predecessors {}
  for {set b 0} {$b < $count} {incr b} {
    set y [lindex $si_y $b]
    for {set band 4000} {1} {set band [expr {2 * $band}]} {
      set last [lsearch -sorted -integer -bisect $bottoms [expr {$y + $band}]]
      set costs {}
      foreach entry [lrange $by_bottom 0 $last] {
        set a [lindex $entry 1]
        if {$a != $b && [lindex $boxes $a 3] >= $y - $band} {
          lappend costs [list [cost $a $b] $a]
        }
      }
      set found [nearest $costs $by_cost $band]
      if {[llength $found] > 0} {
        break
      }
    }
    lappend predecessors [lsort -unique -integer [concat $found [lindex $neighbours $b]]]
  }
  lappend successors {}
  lappend predecessors {}
  return [lmap entry $by_y {lindex $entry 1}]
}

# SUCCESSOR ASSIGNMENT
# Each node gets one successor and one predecessor at least cost, by an auction over the candidate links, the
# links to and from the ports, and one path through all flops, which keeps the auction feasible. Costs are
# scaled by the node count so that the last round, at a bid step of one, is exact.
proc scan_order::assign_successors {feasible_path} {
  variable count
  variable successors
  variable predecessors
  set nodes [expr {$count + 1}]
  set links [lrepeat $nodes {}]
  for {set a 0} {$a < $count} {incr a} {
    set row [dict create]
    foreach b [lindex $successors $a] {
      dict set row $b 1
    }
    dict set row $count 1
    lset links $a $row
  }
  set row [dict create]
  for {set b 0} {$b < $count} {incr b} {
    dict set row $b 1
    foreach a [lindex $predecessors $b] {
      lset links $a [dict replace [lindex $links $a] $b 1]
    }
  }
  lset links $count $row
  foreach a [lrange $feasible_path 0 end-1] b [lrange $feasible_path 1 end] {
    lset links $a [dict replace [lindex $links $a] $b 1]
  }

  set largest 1
  set costs {}
  for {set a 0} {$a < $nodes} {incr a} {
    set row {}
    foreach b [dict keys [lindex $links $a]] {
      set link_cost [expr {[cost $a $b] * $nodes}]
      lappend row $b $link_cost
      set largest [expr {max($largest, $link_cost)}]
    }
    lappend costs $row
  }

  set price [lrepeat $nodes 0]
  set step [expr {max(1, $largest / 5)}]
  while {1} {
    set owner [lrepeat $nodes -1]
    set choice [lrepeat $nodes -1]
    set unassigned {}
    for {set a [expr {$nodes - 1}]} {$a >= 0} {incr a -1} {
      lappend unassigned $a
    }
    while {[llength $unassigned] > 0} {
      set a [lindex $unassigned end]
      set unassigned [lreplace $unassigned[set unassigned {}] end end]
      set best -1
      set best_value 0
      set second_value -1
      foreach {b link_cost} [lindex $costs $a] {
        set value [expr {$link_cost + [lindex $price $b]}]
        if {$best < 0 || $value < $best_value} {
          if {$best >= 0} {
            set second_value $best_value
          }
          set best_value $value
          set best $b
        } elseif {$second_value < 0 || $value < $second_value} {
          set second_value $value
        }
      }
      if {$second_value < 0} {
        set second_value [expr {$best_value + $largest}]
      }
      lset price $best [expr {[lindex $price $best] + $second_value - $best_value + $step}]
      set previous [lindex $owner $best]
      if {$previous >= 0} {
        lset choice $previous -1
        lappend unassigned $previous
      }
      lset owner $best $a
      lset choice $a $best
    }
    if {$step == 1} {
      break
    }
    set step [expr {max(1, $step / 5)}]
  }
  return $choice
}

# CYCLE PATCHING
# The assignment falls into cycles. The smallest cycle is joined to another by exchanging the successors of one
# node in each, at the least added cost, until one cycle remains.
proc scan_order::cycle_labels {next} {
  set labels [lrepeat [llength $next] -1]
  set sizes {}
  for {set start 0} {$start < [llength $next]} {incr start} {
    if {[lindex $labels $start] >= 0} {
      continue
    }
    set label [llength $sizes]
    set size 0
    set node $start
    while {[lindex $labels $node] < 0} {
      lset labels $node $label
      incr size
      set node [lindex $next $node]
    }
    lappend sizes $size
  }
  return [list $labels $sizes]
}

proc scan_order::patch_cycles {next} {
  variable si_x
  variable si_y
  variable boxes
  set nodes [llength $next]
  while {1} {
    lassign [cycle_labels $next] labels sizes
    if {[llength $sizes] == 1} {
      return $next
    }
    set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
    set next_x {}
    set next_y {}
    set next_costs {}
    for {set b 0} {$b < $nodes} {incr b} {
      set after_b [lindex $next $b]
      lappend next_x [lindex $si_x $after_b]
      lappend next_y [lindex $si_y $after_b]
      lappend next_costs [cost $b $after_b]
    }

    # Every node outside the cycle is tried, since the best exchange often joins flops that are far apart.
    set best_delta {}
    foreach a [lsearch -all -exact $labels $smallest] {
      set after_a [lindex $next $a]
      lassign [lindex $boxes $a] ax0 ay0 ax1 ay1
      set x [lindex $si_x $after_a]
      set y [lindex $si_y $after_a]
      set base [cost $a $after_a]
      set b 0
      foreach label $labels box $boxes x_after_b $next_x y_after_b $next_y cost_b $next_costs {
        if {$label != $smallest} {
          lassign $box bx0 by0 bx1 by1
          set delta [expr {max(0, $ax0 - $x_after_b, $x_after_b - $ax1) + max(0, $ay0 - $y_after_b, $y_after_b - $ay1)
                           + max(0, $bx0 - $x, $x - $bx1) + max(0, $by0 - $y, $y - $by1) - $base - $cost_b}]
          if {$best_delta eq "" || $delta < $best_delta} {
            set best_delta $delta
            set best [list $a $b]
          }
        }
        incr b
      }
    }
    lassign $best a b
    set after_a [lindex $next $a]
    lset next $a [lindex $next $b]
    lset next $b $after_a
  }
}

# PATH IMPROVEMENT
# Segments of one to three flops move, in either direction, next to one of their candidate neighbours, and
# stretches are reversed where a candidate link shortens the path, until neither helps. Every path starts and
# ends on its own port node, and a segment may move to another path while both stay within their length limits.
proc scan_order::positions {paths} {
  variable si_x
  set chains [lrepeat [llength $si_x] 0]
  set places [lrepeat [llength $si_x] 0]
  set chain 0
  foreach path $paths {
    set i 0
    foreach node [lrange $path 0 end-1] {
      lset chains $node $chain
      lset places $node $i
      incr i
    }
    incr chain
  }
  return [list $chains $places]
}

proc scan_order::move_segments {paths limits} {
  variable successors
  variable predecessors
  set improved 0
  lassign [positions $paths] chains places
  foreach length {1 2 3} {
    for {set chain 0} {$chain < [llength $paths]} {incr chain} {
      set i 1
      while {$i + $length < [llength [lindex $paths $chain]]} {
        set path [lindex $paths $chain]
        set last [expr {$i + $length - 1}]
        set segment [lrange $path $i $last]
        set head [lindex $segment 0]
        set tail [lindex $segment end]
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$last + 1}]]
        set inner 0
        set inner_reversed 0
        foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
          incr inner [cost $a $b]
          incr inner_reversed [cost $b $a]
        }
        set removal [expr {[cost $before $head] + [cost $tail $after] - [cost $before $after] + $inner}]
        set shorter_fits [expr {[llength $path] - 2 - $length >= [lindex $limits $chain 0]}]

        # Each target is a path and the position of the node that the segment would follow.
        set targets {}
        foreach node [concat [lrange [lindex $predecessors $head] 0 4] [lrange [lindex $predecessors $tail] 0 4]] {
          lappend targets [lindex $chains $node] [lindex $places $node]
        }
        foreach node [concat [lrange [lindex $successors $head] 0 4] [lrange [lindex $successors $tail] 0 4]] {
          lappend targets [lindex $chains $node] [expr {[lindex $places $node] - 1}]
        }
        set best_gain 0
        set best {}
        foreach {other j} $targets {
          if {$other == $chain} {
            if {$j >= $i - 1 && $j <= $last} {
              continue
            }
          } elseif {!$shorter_fits || [llength [lindex $paths $other]] - 2 + $length > [lindex $limits $other 1]} {
            continue
          }
          set u [lindex $paths $other $j]
          set v [lindex $paths $other [expr {$j + 1}]]
          set opened [expr {$removal + [cost $u $v]}]
          set gain [expr {$opened - [cost $u $head] - [cost $tail $v] - $inner}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $other $j $segment]
          }
          set gain [expr {$opened - [cost $u $tail] - [cost $head $v] - $inner_reversed}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $other $j [lreverse $segment]]
          }
        }
        if {$best eq ""} {
          incr i
          continue
        }
        lassign $best other j moved
        lset paths $chain [lreplace $path $i $last]
        if {$other == $chain && $j > $last} {
          incr j -$length
        }
        lset paths $other [linsert [lindex $paths $other] [expr {$j + 1}] {*}$moved]
        lassign [positions $paths] chains places
        set improved 1
        if {$other == $chain} {
          incr i
        }
      }
    }
  }
  return [list $improved $paths]
}

proc scan_order::prefix_costs {path} {
  set forward {0}
  set backward {0}
  set sum_forward 0
  set sum_backward 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lappend forward [incr sum_forward [cost $a $b]]
    lappend backward [incr sum_backward [cost $b $a]]
  }
  return [list $forward $backward]
}

proc scan_order::reverse_stretches {path} {
  variable successors
  set improved 0
  set places [lindex [positions [list $path]] 1]
  lassign [prefix_costs $path] forward backward
  set end [expr {[llength $path] - 1}]
  for {set i 0} {$i < $end - 2} {incr i} {
    set a [lindex $path $i]
    set after_a [lindex $path [expr {$i + 1}]]
    set best_gain 0
    set best -1
    foreach w [lindex $successors $a] {
      set j [lindex $places $w]
      if {$j <= $i + 1 || [lindex $path $j] != $w} {
        continue
      }
      set after_w [lindex $path [expr {$j + 1}]]
      set inner [expr {[lindex $forward $j] - [lindex $forward [expr {$i + 1}]]}]
      set inner_reversed [expr {[lindex $backward $j] - [lindex $backward [expr {$i + 1}]]}]
      set gain [expr {[cost $a $after_a] + [cost $w $after_w] + $inner
                      - [cost $a $w] - [cost $after_a $after_w] - $inner_reversed}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best $j
      }
    }
    if {$best >= 0} {
      set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $best]] \
        [lrange $path [expr {$best + 1}] end]]
      set places [lindex [positions [list $path]] 1]
      lassign [prefix_costs $path] forward backward
      set improved 1
    }
  }
  return [list $improved $path]
}

proc scan_order::improve_paths {paths limits} {
  set improved 1
  for {set pass 0} {$improved && $pass < 20} {incr pass} {
    lassign [move_segments $paths $limits] improved paths
    for {set chain 0} {$chain < [llength $paths]} {incr chain} {
      lassign [reverse_stretches [lindex $paths $chain]] reversed path
      lset paths $chain $path
      set improved [expr {$improved || $reversed}]
    }
  }
  return $paths
}

# A path must not end on a flop whose name matches the pattern. Such a flop moves to its cheapest place inside.
proc scan_order::keep_off_end {path flops pattern} {
  set last [lindex $path end-1]
  if {![string match $pattern [[lindex $flops $last 0] getName]]} {
    return $path
  }
  set path [lreplace $path end-1 end-1]
  set best {}
  for {set j 0} {$j < [llength $path] - 2} {incr j} {
    set u [lindex $path $j]
    set v [lindex $path [expr {$j + 1}]]
    set added [expr {[cost $u $last] + [cost $last $v] - [cost $u $v]}]
    if {$best eq "" || $added < [lindex $best 0]} {
      set best [list $added $j]
    }
  }
  return [linsert $path [expr {[lindex $best 1] + 1}] $last]
}

# PATHS
# Node numbers run over the flops of every part, then one port node for each part. A part is
# {flops start end barred_last}, with flops as {instance si_x si_y domain box_x0 box_y0 box_x1 box_y1}. It starts
# at the point start, or anywhere when start is empty, ends at the point end, and must not end on a flop whose
# name matches barred_last.
proc scan_order::load_parts {parts} {
  variable count
  variable si_x
  variable si_y
  variable boxes
  set flops {}
  set port_x {}
  set port_y {}
  set port_boxes {}
  foreach part $parts {
    lassign $part part_flops start end
    lappend flops {*}$part_flops
    lappend port_x [lindex $end 0]
    lappend port_y [lindex $end 1]
    if {$start eq ""} {
      lappend port_boxes {-1000000000 -1000000000 1000000000 1000000000}
    } else {
      lappend port_boxes [concat $start $start]
    }
  }
  set count [llength $flops]
  set si_x [concat [lmap flop $flops {lindex $flop 1}] $port_x]
  set si_y [concat [lmap flop $flops {lindex $flop 2}] $port_y]
  set boxes [concat [lmap flop $flops {lrange $flop 4 7}] $port_boxes]
  return $flops
}

# ORDER
# One part is ordered from an assignment of successors, whose cycles are patched into one path, which is then
# improved. No flop whose name matches barred_last may end it.
proc scan_order::order_chain {flops start end barred_last} {
  variable count
  if {[llength $flops] < 4} {
    return $flops
  }
  load_parts [list [list $flops $start $end]]
  set by_y [find_candidates 8 4]
  set next [patch_cycles [assign_successors [concat $count $by_y $count]]]
  set path [list $count]
  for {set node [lindex $next $count]} {$node != $count} {set node [lindex $next $node]} {
    lappend path $node
  }
  lappend path $count
  set path [lindex [improve_paths [list $path] {{0 1000000000}}] 0]
  set path [keep_off_end $path $flops $barred_last]
  return [lmap node [lrange $path 1 end-1] {lindex $flops $node}]
}

# BALANCE
# Moves the flop of path from whose move into path to adds least, next to one of its candidate neighbours there.
# Where no flop has a candidate neighbour in the other path, every place in it is tried.
proc scan_order::move_cheapest_flop {paths from to} {
  variable successors
  variable predecessors
  lassign [positions $paths] chains places
  set source [lindex $paths $from]
  set target [lindex $paths $to]
  set every_place {}
  for {set j 0} {$j < [llength $target] - 1} {incr j} {
    lappend every_place $j
  }
  set best {}
  foreach full {0 1} {
    for {set i 1} {$i < [llength $source] - 1} {incr i} {
      set node [lindex $source $i]
      set places_after {}
      foreach neighbour [lindex $predecessors $node] {
        if {[lindex $chains $neighbour] == $to} {
          lappend places_after [lindex $places $neighbour]
        }
      }
      foreach neighbour [lindex $successors $node] {
        if {[lindex $chains $neighbour] == $to} {
          lappend places_after [expr {[lindex $places $neighbour] - 1}]
        }
      }
      if {$full} {
        set places_after $every_place
      }
      set before [lindex $source [expr {$i - 1}]]
      set after [lindex $source [expr {$i + 1}]]
      set removal [expr {[cost $before $after] - [cost $before $node] - [cost $node $after]}]
      foreach j $places_after {
        set left [lindex $target $j]
        set right [lindex $target [expr {$j + 1}]]
        set added [expr {$removal + [cost $left $node] + [cost $node $right] - [cost $left $right]}]
        if {$best eq "" || $added < [lindex $best 0]} {
          set best [list $added $i $j]
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  lassign $best - i j
  lset paths $from [lreplace $source $i $i]
  lset paths $to [linsert $target [expr {$j + 1}] [lindex $source $i]]
  return $paths
}

# EXCHANGE BETWEEN CHAINS
# Stripes are cut by count, so a cluster of flops can fall into two chains. Segments move between ordered parts
# where that shortens the stitch, first with the lengths free by up to slack flops, and then with every chain,
# counting the extra flops that it holds outside its part, within one flop of the others.
proc scan_order::exchange_between_parts {parts extras slack} {
  variable count
  variable successors
  variable predecessors
  set parts_flops [concat {*}[lmap part $parts {lindex $part 0}]]
  set paths {}
  set first 0
  set total 0
  foreach part $parts extra $extras {
    set size [llength [lindex $part 0]]
    set members {}
    for {set node $first} {$node < $first + $size} {incr node} {
      lappend members $node
    }
    lappend paths $members
    incr first $size
    incr total [expr {$size + $extra}]
  }

  # Candidates of a part's flops are sought among its own and its neighbours' flops, since parts are stripes
  # from west to east.
  set all_successors [lrepeat [expr {$first + [llength $parts]}] {}]
  set all_predecessors $all_successors
  for {set k 0} {$k < [llength $parts]} {incr k} {
    set window [concat {*}[lrange $paths [expr {max(0, $k - 1)}] [expr {$k + 1}]]]
    load_parts [list [list [lmap node $window {lindex $parts_flops $node}] {} {0 0}]]
    find_candidates 8 4
    set local 0
    foreach node $window {
      if {$node >= [lindex $paths $k 0] && $node <= [lindex $paths $k end]} {
        lset all_successors $node [lmap other [lindex $successors $local] {lindex $window $other}]
        lset all_predecessors $node [lmap other [lindex $predecessors $local] {lindex $window $other}]
      }
      incr local
    }
  }
  set flops [load_parts $parts]
  set successors $all_successors
  set predecessors $all_predecessors
  for {set k 0} {$k < [llength $paths]} {incr k} {
    set port [expr {$count + $k}]
    lset paths $k [concat $port [lindex $paths $k] $port]
  }
  set shortest [expr {$total / [llength $parts]}]
  set longest [expr {($total + [llength $parts] - 1) / [llength $parts]}]
  set loose {}
  set limits {}
  foreach extra $extras {
    lappend loose [list [expr {$shortest - $extra - $slack}] [expr {$longest - $extra + $slack}]]
    lappend limits [list [expr {$shortest - $extra}] [expr {$longest - $extra}]]
  }
  set paths [improve_paths $paths $loose]

  # Parts are brought back to their limits by moving flops across the borders between neighbouring stripes, as
  # many across each border as the parts west of it hold too many. One part may keep a flop over its shortest
  # length for every flop that the chains hold above the shortest; those go to the parts that hold most.
  set targets [lmap limit $limits {lindex $limit 0}]
  set spare [expr {$total - $shortest * [llength $parts]}]
  set surplus {}
  for {set k 0} {$k < [llength $paths]} {incr k} {
    lappend surplus [list [expr {[llength [lindex $paths $k]] - 2 - [lindex $targets $k]}] $k]
  }
  foreach entry [lrange [lsort -integer -decreasing -index 0 $surplus] 0 [expr {$spare - 1}]] {
    set k [lindex $entry 1]
    lset targets $k [expr {[lindex $targets $k] + 1}]
  }
  set flows {}
  set flow 0
  for {set k 0} {$k < [llength $paths] - 1} {incr k} {
    lappend flows [incr flow [expr {[llength [lindex $paths $k]] - 2 - [lindex $targets $k]}]]
  }
  for {set k 0} {$k < [llength $paths] - 1} {incr k} {
    set flow [lindex $flows $k]
    for {set moved 0} {$moved < abs($flow)} {incr moved} {
      set paths [move_cheapest_flop $paths [expr {$flow > 0 ? $k : $k + 1}] [expr {$flow > 0 ? $k + 1 : $k}]]
    }
  }

  set paths [improve_paths $paths $limits]
  set ordered {}
  for {set k 0} {$k < [llength $paths]} {incr k} {
    set path [lindex $paths $k]
    set path [keep_off_end $path $flops [lindex $parts $k 3]]
    lappend ordered [lmap node [lrange $path 1 end-1] {lindex $flops $node}]
  }
  return $ordered
}
