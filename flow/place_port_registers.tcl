# PORT REGISTERS
# A port's register is one that meets the port through buffers and inverters alone: for an input, a register
# whose data pin the port reaches; for an output, the register that drives it. On the edges of
# PORT_REGISTER_EDGES every port register stands next to its pin. Before global placement each is put FIRM on a
# site of a window at the core edge, level with the edge's pins and in the order of the pins, so that the placer
# builds the rest of the logic around it; after global placement it is released to legalization, which moves it
# by a few sites at most, and then fixed again, since later repair moves cells along late paths and off sagging
# rails (one such move took a port register 28.6 um from its pin). The floorplan check holds every such register
# within PORT_REGISTER_REACH of its pin.

proc port_register_passes {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc port_registers_of {bterm} {
  set registers {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $registers} {
            lappend registers $inst
          }
        } elseif {[port_register_passes $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return $registers
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers $inst
      break
    }
    if {![port_register_passes $master]} {
      break
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $registers
}

proc bterm_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return ""
}

# Returns the registers placed, each FIRM.
proc place_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach edge $::PORT_REGISTER_EDGES {
    if {$edge ni {east west}} {
      utl::error FLW 110 "PORT_REGISTER_EDGES names $edge; port registers are placed at the east and west edges only"
    }
    # Registers in the order of their pins along the edge.
    set entries {}
    foreach bterm [$block getBTerms] {
      if {[bterm_edge $bterm] ne $edge} {
        continue
      }
      lassign [$bterm getFirstPinLocation] found x y
      foreach inst [port_registers_of $bterm] {
        if {[lsearch -exact -index 0 $entries $inst] < 0} {
          lappend entries [list $inst $y [$bterm getName]]
        }
      }
    }
    if {[llength $entries] == 0} {
      utl::error FLW 111 "no port register found on the $edge edge"
    }
    set entries [lsort -real -index 1 $entries]
    set pin_low [lindex $entries 0 1]
    set pin_high [lindex $entries end 1]
    set centre [expr {($pin_low + $pin_high) / 2.0}]

    # Rows that reach the edge and are deep enough for every column, every PORT_REGISTER_ROW_STEP-th one from the
    # row nearest the pins' centre.
    set depth [expr {round(($::PORT_REGISTER_EDGE_GAP + $::PORT_REGISTER_COLUMNS * $::PORT_REGISTER_COLUMN_STEP) * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set reaches [expr {$edge eq "east" ? [$box xMax] : [$box xMin]}]
      if {[$box xMax] - [$box xMin] < $depth} {
        continue
      }
      lappend rows [list $row $reaches [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set edge_x [expr {$edge eq "east" ? [tcl::mathfunc::max {*}[lmap r $rows {lindex $r 1}]] \
                                      : [tcl::mathfunc::min {*}[lmap r $rows {lindex $r 1}]]}]
    set rows [lsearch -all -inline -exact -index 1 $rows $edge_x]
    set rows [lsort -integer -index 2 $rows]
    set nearest 0
    for {set i 0} {$i < [llength $rows]} {incr i} {
      if {abs([lindex $rows $i 2] - $centre) < abs([lindex $rows $nearest 2] - $centre)} {
        set nearest $i
      }
    }
    set needed [expr {int(ceil([llength $entries] / double($::PORT_REGISTER_COLUMNS)))}]
    set chosen [list $nearest]
    set below [expr {$nearest - $::PORT_REGISTER_ROW_STEP}]
    set above [expr {$nearest + $::PORT_REGISTER_ROW_STEP}]
    while {[llength $chosen] < $needed} {
      set take_below [expr {$below >= 0 && ($above >= [llength $rows]
        || $centre - [lindex $rows $below 2] <= [lindex $rows $above 2] - $centre)}]
      if {$take_below} {
        lappend chosen $below
        incr below -$::PORT_REGISTER_ROW_STEP
      } elseif {$above < [llength $rows]} {
        lappend chosen $above
        incr above $::PORT_REGISTER_ROW_STEP
      } else {
        utl::error FLW 112 "the $edge edge has too few rows for its [llength $entries] port registers"
      }
    }
    set chosen [lsort -integer $chosen]

    # Slots in order of y, then from the edge inwards; the register of the lowest pin takes the lowest slot.
    set index 0
    foreach row_index $chosen {
      set row [lindex $rows $row_index 0]
      set site_width [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set row_y [lindex [$row getOrigin] 1]
      for {set column 0} {$column < $::PORT_REGISTER_COLUMNS && $index < [llength $entries]} {incr column} {
        lassign [lindex $entries $index] inst pin_y port
        set width [[$inst getMaster] getWidth]
        set offset [expr {round(($::PORT_REGISTER_EDGE_GAP + $column * $::PORT_REGISTER_COLUMN_STEP) * $dbu)}]
        if {$edge eq "east"} {
          set x [expr {$edge_x - $offset - $width}]
        } else {
          set x [expr {$edge_x + $offset}]
        }
        set x [expr {$origin + ($x - $origin) / $site_width * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend placed $inst
        incr index
      }
    }
    utl::info FLW 113 [format "%d port registers of the %s edge placed in %d rows from y %.2f to %.2f um" \
      [llength $entries] $edge [llength $chosen] \
      [expr {[lindex $rows [lindex $chosen 0] 2] / double($dbu)}] \
      [expr {[lindex $rows [lindex $chosen end] 2] / double($dbu)}]]
  }
  return $placed
}

proc release_port_registers {registers} {
  foreach inst $registers {
    $inst setPlacementStatus PLACED
  }
}

proc fix_port_registers {registers} {
  foreach inst $registers {
    $inst setPlacementStatus FIRM
  }
}
