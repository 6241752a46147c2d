# UNITS
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ROWS
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $rows_at]]

# TAKEN INTERVALS
# Each row height keeps the x intervals that placed cells, macros with their halos and pin strips take.
set taken [dict create]

proc take_box {x0 y0 x1 y1} {
  foreach y $::row_ys {
    if {$y < $y1 && $y + $::row_height > $y0} {
      dict lappend ::taken $y [list $x0 $x1]
    }
  }
}

proc take_inst {inst} {
  set box [$inst getBBox]
  if {[$box dy] == $::row_height && [dict exists $::rows_at [$box yMin]]} {
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  } else {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Free pieces of the rows at height y between x0 and x1, each as {left right orientation row_origin}.
proc free_pieces {y x0 x1} {
  set cuts {}
  if {[dict exists $::taken $y]} {
    set cuts [lsort -integer -index 0 [dict get $::taken $y]]
  }
  set pieces {}
  foreach row [dict get $::rows_at $y] {
    lassign $row row_left row_right orientation
    set left [expr {max($row_left, $x0)}]
    set right [expr {min($row_right, $x1)}]
    foreach cut $cuts {
      lassign $cut cut_left cut_right
      if {$cut_right <= $left} {
        continue
      }
      if {$cut_left >= $right} {
        break
      }
      if {$cut_left > $left} {
        lappend pieces [list $left $cut_left $orientation $row_left]
      }
      set left [expr {max($left, $cut_right)}]
    }
    if {$left < $right} {
      lappend pieces [list $left $right $orientation $row_left]
    }
  }
  return $pieces
}

# Left edge on the site grid of a run of the given width inside the piece, as near as it gets to centring the run
# on x, or nothing where the run does not fit.
proc fit_in_piece {piece width x} {
  lassign $piece left right orientation origin
  set first [expr {$origin + int(ceil(double($left - $origin) / $::site_width)) * $::site_width}]
  set last [expr {$origin + int(floor(double($right - $width - $origin) / $::site_width)) * $::site_width}]
  if {$last < $first} {
    return {}
  }
  set wanted [expr {$origin + round(double($x - $width / 2.0 - $origin) / $::site_width) * $::site_width}]
  return [expr {min(max($wanted, $first), $last)}]
}

# Places instances abutted from left to right on one row and fixes them.
proc place_run {insts x y orientation} {
  foreach inst $insts {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    take_inst $inst
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Taps and end caps
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    take_inst $inst
  }
}

# MACRO KEEP-OUTS
# Each macro's pin edge is the edge nearest to its signal pins' shapes.
set halo [dbu $MACRO_HALO]
set keepout [dbu $SPARE_PIN_KEEPOUT]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  take_box [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      [list west [expr {[$pin xMin] - $x0}]] [list east [expr {$x1 - [$pin xMax]}]] \
      [list south [expr {[$pin yMin] - $y0}]] [list north [expr {$y1 - [$pin yMax]}]]]
    dict incr edges [lindex [lsort -integer -index 1 $distances] 0 0]
  }
  dict for {edge count} $edges {
    switch $edge {
      west {take_box [expr {$x0 - $keepout}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]}
      east {take_box $x1 [expr {$y0 - $halo}] [expr {$x1 + $keepout}] [expr {$y1 + $halo}]}
      south {take_box [expr {$x0 - $halo}] [expr {$y0 - $keepout}] [expr {$x1 + $halo}] $y0}
      north {take_box [expr {$x0 - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $keepout}]}
    }
  }
  utl::info FLW 23 "[$inst getName]: signal pins on the [join [dict keys $edges] { and }] edge"
}

# REVISION TIES
# The pairs go in one row, west to east high 0, low 0, high 1, low 1 and so on. The row is the one nearest to
# REVISION_TIE_OFFSET north of the TAP pins, and the run is centred on the pins' mean x and moved along the row only
# as far as it must to clear taps. That keeps the pin access and port buffers of the south edge free and leaves
# the ties under the TAP that reads them.
set ties {}
foreach inst [$block getInsts] {
  if {[string match $REVISION_TIE_PATTERN [$inst getName]] &&
      [regexp {\[(\d+)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
    lappend ties [list $bit [expr {$kind eq "high" ? 0 : 1}] $inst]
  }
}
set ties [lsort -integer -index 1 $ties]
set ties [lsort -integer -index 0 $ties]
set bits [lsort -unique [lmap tie $ties {lindex $tie 0}]]
if {[llength $ties] == 0 || [llength $ties] != 2 * [llength $bits]} {
  utl::error FLW 24 "found [llength $ties] revision tie cells for [llength $bits] bits, wanted a high and a low one a bit"
}
set tie_insts [lmap tie $ties {lindex $tie 2}]

set pin_xs {}
set pin_top 0
foreach {group edge layer names} $PIN_GROUPS {
  if {$group ne $REVISION_PIN_GROUP} {
    continue
  }
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_top [expr {max($pin_top, [$box yMax])}]
  }
}
if {[llength $pin_xs] == 0} {
  utl::error FLW 24 "no pins in pin group $REVISION_PIN_GROUP"
}
set target_x [expr {[tcl::mathop::+ {*}$pin_xs] / double([llength $pin_xs])}]
set target_y [expr {$pin_top + [dbu $REVISION_TIE_OFFSET]}]
set tie_row [lindex [lsort -integer -index 1 [lmap y $row_ys {list $y [expr {abs($y - $target_y)}]}]] 0 0]
set tie_width 0
foreach inst $tie_insts {
  incr tie_width [[$inst getMaster] getWidth]
}
set best {}
foreach piece [free_pieces $tie_row 0 [[$block getDieArea] xMax]] {
  set x [fit_in_piece $piece $tie_width $target_x]
  if {$x ne "" && ($best eq "" || abs($x + $tie_width / 2.0 - $target_x) < [lindex $best 0])} {
    set best [list [expr {abs($x + $tie_width / 2.0 - $target_x)}] $x [lindex $piece 2]]
  }
}
if {$best eq ""} {
  utl::error FLW 24 "no room for the revision ties in the row at [microns $tie_row] um"
}
lassign $best - tie_x tie_orientation
place_run $tie_insts $tie_x $tie_row $tie_orientation

# Side by side, a tie-high and a tie-low output bar overlap from 0.070 to 0.200 um up the row in either row
# orientation. The M2 tracks at 0.045 and 0.225 um cross only one of the two, so a via there could not move
# straight to the other cell in a metal change. Those two tracks are blocked over the run.
if {$REVISION_TIE_ACCESS_GUARD} {
  set m2 [[$db getTech] findLayer M2]
  set half_wire [expr {[$m2 getWidth] / 2}]
  foreach offset {0.045 0.225} {
    set track_y [expr {$tie_row + [dbu $offset]}]
    odb::dbObstruction_create $block $m2 $tie_x [expr {$track_y - $half_wire}] \
      [expr {$tie_x + $tie_width}] [expr {$track_y + $half_wire}]
  }

  # Each output pin also has a tab beside its bar on a track that both pins cross, and a via there would move onto
  # no metal of the other cell. V1 is therefore blocked over the pin's M1 beside its bar, so the router can only
  # take the bar.
  set v1 [[$db getTech] findLayer V1]
  set tab_blocks 0
  foreach inst $tie_insts {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set shapes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set rect [$box getBox]
          $transform apply $rect
          lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      set bar [lindex $shapes 0]
      foreach shape $shapes {
        if {[lindex $shape 3] - [lindex $shape 1] > [lindex $bar 3] - [lindex $bar 1]} {
          set bar $shape
        }
      }
      lassign $bar bar_left - bar_right
      foreach shape $shapes {
        lassign $shape left bottom right top
        if {$left < $bar_left} {
          odb::dbObstruction_create $block $v1 $left $bottom $bar_left $top
          incr tab_blocks
        }
        if {$right > $bar_right} {
          odb::dbObstruction_create $block $v1 $bar_right $bottom $right $top
          incr tab_blocks
        }
      }
    }
  }
  utl::info FLW 38 "V1 blocked beside the output bars of [llength $tie_insts] revision tie cells, $tab_blocks boxes"
}

# The bit nets are held as well. Repair would otherwise give far loads of a constant tie cells of their own, and
# those loads would no longer follow a metal change of the pair.
foreach inst $tie_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
utl::info FLW 25 [format "%d revision tie cells at x %.3f to %.3f um, y %.3f um, %.3f um north of the %s pins" \
  [llength $tie_insts] [microns $tie_x] [microns [expr {$tie_x + $tie_width}]] [microns $tie_row] \
  [microns [expr {$tie_row - $pin_top}]] $REVISION_PIN_GROUP]

# SPARE GROUPS
set group_width 0
set tie_cells 0
foreach {role master_name} $SPARE_CELLS {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 26 "no master $master_name for spare $role"
  }
  incr group_width [$master getWidth]
  incr tie_cells [expr {[$master getType] eq "CORE_TIELOW"}]
}
if {$tie_cells != 1} {
  utl::error FLW 26 "a spare group needs one tie-low cell to tie its inputs, SPARE_CELLS has $tie_cells"
}

set core [$block getCoreArea]
set tile_width [expr {double([$core dx]) / $SPARE_COLUMNS}]
set tile_height [expr {double([$core dy]) / $SPARE_ROWS}]
set centres {}
set empty {}
for {set row 0} {$row < $SPARE_ROWS} {incr row} {
  for {set column 0} {$column < $SPARE_COLUMNS} {incr column} {
    set x0 [expr {round([$core xMin] + $column * $tile_width)}]
    set x1 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
    set y0 [expr {round([$core yMin] + $row * $tile_height)}]
    set y1 [expr {round([$core yMin] + ($row + 1) * $tile_height)}]

    # The group aims at the centre of the tile's rows rather than of the tile, so that where a macro covers part
    # of the tile, the sites that are left are served from nearer.
    set rows_in_tile {}
    set length 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach y $row_ys {
      if {$y < $y0 || $y + $row_height > $y1} {
        continue
      }
      lappend rows_in_tile $y
      foreach piece [dict get $rows_at $y] {
        lassign $piece left right
        set left [expr {max($left, $x0)}]
        set right [expr {min($right, $x1)}]
        if {$left < $right} {
          set length [expr {$length + $right - $left}]
          set sum_x [expr {$sum_x + ($right - $left) * ($left + $right) / 2.0}]
          set sum_y [expr {$sum_y + ($right - $left) * ($y + $row_height / 2.0)}]
        }
      }
    }
    if {$length == 0} {
      lappend empty "c${column}_r$row"
      continue
    }
    set centre_x [expr {$sum_x / $length}]
    set centre_y [expr {$sum_y / $length}]

    # Rows are searched from that centre outwards, and the search stops once a row lies further than the best
    # place found.
    set candidates [lmap y $rows_in_tile {list $y [expr {abs($y + $row_height / 2.0 - $centre_y)}]}]
    set best {}
    foreach candidate [lsort -real -index 1 $candidates] {
      lassign $candidate y row_distance
      if {$best ne "" && $row_distance >= [lindex $best 0]} {
        break
      }
      foreach piece [free_pieces $y $x0 $x1] {
        set x [fit_in_piece $piece $group_width $centre_x]
        if {$x eq ""} {
          continue
        }
        set distance [expr {abs($x + $group_width / 2.0 - $centre_x) + $row_distance}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [lindex $piece 2]]
        }
      }
    }
    if {$best eq ""} {
      lappend empty "c${column}_r$row"
      continue
    }

    lassign $best - x y orientation
    set prefix spare_c${column}_r$row
    set net [odb::dbNet_create $block ${prefix}_tie]
    set insts {}
    foreach {role master_name} $SPARE_CELLS {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || [$master getType] eq "CORE_TIELOW"} {
          $iterm connect $net
        }
      }
      lappend insts $inst
    }
    $net setDoNotTouch 1
    place_run $insts $x $y $orientation
    lappend centres [list [expr {$x + $group_width / 2.0}] [expr {$y + $row_height / 2.0}]]
  }
}
global_connect

set group_count [llength $centres]
set cell_count [expr {$group_count * [llength $SPARE_CELLS] / 2}]
utl::info FLW 26 [format "%d spare groups of %d cells, %d cells and %.1f um2 in all" $group_count \
  [expr {[llength $SPARE_CELLS] / 2}] $cell_count \
  [expr {$group_count * [microns $group_width] * [microns $row_height]}]]
if {[llength $empty] > 0} {
  utl::info FLW 27 "[llength $empty] tiles have no free place and no group: [join $empty {, }]"
}

# REACH
# From row sites on a grid of about SPARE_REACH_GRID to the nearest group centre, Manhattan.
set step [dbu $SPARE_REACH_GRID]
set row_step [expr {max(1, round(double($step) / $row_height))}]
set worst {0 0 0}
set index 0
foreach y $row_ys {
  if {$index % $row_step != 0 && $y != [lindex $row_ys end]} {
    incr index
    continue
  }
  incr index
  set point_y [expr {$y + $row_height / 2.0}]
  foreach piece [dict get $rows_at $y] {
    lassign $piece left right
    set xs {}
    for {set x $left} {$x < $right} {incr x $step} {
      lappend xs $x
    }
    lappend xs $right
    foreach x $xs {
      set nearest {}
      foreach centre $centres {
        lassign $centre group_x group_y
        set distance [expr {abs($x - $group_x) + abs($point_y - $group_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $point_y]
      }
    }
  }
}
lassign $worst reach reach_x reach_y
utl::info FLW 28 [format "worst reach to a spare group %.1f um, from (%.1f, %.1f) um, limit %.1f um" \
  [microns $reach] [microns $reach_x] [microns $reach_y] $SPARE_REACH]
if {[microns $reach] > $SPARE_REACH} {
  utl::error FLW 29 [format "a row site lies %.1f um from the nearest spare group, over %.1f um" \
    [microns $reach] $SPARE_REACH]
}
