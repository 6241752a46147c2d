source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
read_layout_design [setting_from_env METAL_ECO_BASE_DB $PROJECT_DIR/build/pnr/6_final.odb]
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal1 [$tech findLayer M1]
set metal2 [$tech findLayer M2]
report_layout_stage "start"

# WIRE COPY
# Replays a net's wire into a new one. Every point at the old access point is moved by the offset; the rest is
# copied as it is. Returns the number of moved points on each layer.
proc copy_wire {net access offset {layers {}}} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set operations {}
  while {1} {
    set operation [$decoder next]
    if {$operation == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set id -1
    switch -- $operation \
      $odb::dbWireDecoder_PATH {
        set item [list path [$decoder getLayer] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        set item [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        set item [list point [$decoder getPoint]]
        set id [$decoder getJunctionId]
      } $odb::dbWireDecoder_POINT_EXT {
        set item [list point [$decoder getPoint_ext]]
        set id [$decoder getJunctionId]
      } $odb::dbWireDecoder_TECH_VIA {
        set item [list tech_via [$decoder getTechVia]]
        set id [$decoder getJunctionId]
      } $odb::dbWireDecoder_VIA {
        set item [list via [$decoder getVia]]
        set id [$decoder getJunctionId]
      } $odb::dbWireDecoder_RECT {
        set item [list rect [$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        if {[[$decoder getITerm] getNet] ne $net} {
          utl::error FLW 131 "net [$net getName]: its wire names pin [[[$decoder getITerm] getInst] getName]/[[[$decoder getITerm] getMTerm] getName] of another net"
        }
        set item [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        set item [list bterm [$decoder getBTerm]]
      } $odb::dbWireDecoder_RULE {
        # A non-default rule belongs to the path or junction before it.
        set last [lindex $operations end]
        if {[lindex $last 1] ni {path junction}} {
          utl::error FLW 132 "net [$net getName]: a wire rule follows [lindex $last 1]"
        }
        lset operations end [lappend last [$decoder getRule]]
        continue
      } default {
        utl::error FLW 120 "net [$net getName]: wire operation $operation is not copied by this stage"
      }
    lappend operations [list $id {*}$item]
  }

  # The via that a path starts with lands on the path's point, so a point and its via move together.
  lassign $access access_x access_y
  lassign $offset offset_x offset_y
  set moved [dict create]
  set layer ""
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach operation $operations {
    set old_id [lindex $operation 0]
    set kind [lindex $operation 1]
    set new_id -1
    switch -- $kind {
      path {
        set layer [lindex $operation 2]
        $encoder newPath $layer {*}[lrange $operation 3 end]
      }
      junction {
        set old_junction [lindex $operation 2]
        if {![dict exists $junctions $old_junction]} {
          utl::error FLW 121 "net [$net getName]: junction $old_junction comes before its point"
        }
        $encoder newPath [dict get $junctions $old_junction] {*}[lrange $operation 3 end]
      }
      point {
        set point [lindex $operation 2]
        lassign $point x y
        if {$x == $access_x && $y == $access_y && ($layers eq "" || [$layer getName] in $layers)} {
          set x [expr {$x + $offset_x}]
          set y [expr {$y + $offset_y}]
          dict incr moved [$layer getName]
        }
        if {[llength $point] == 3} {
          set new_id [$encoder addPoint $x $y [lindex $point 2]]
        } else {
          set new_id [$encoder addPoint $x $y]
        }
      }
      tech_via {
        set new_id [$encoder addTechVia [lindex $operation 2]]
      }
      via {
        set new_id [$encoder addVia [lindex $operation 2]]
      }
      rect {
        $encoder addRect {*}[lindex $operation 2]
      }
      iterm {
        $encoder addITerm [lindex $operation 2]
      }
      bterm {
        $encoder addBTerm [lindex $operation 2]
      }
    }
    if {$old_id >= 0} {
      dict set junctions $old_id $new_id
    }
  }
  # Where only the via moves, an M2 segment joins the stack that stays to the via's new place.
  if {$layers ne ""} {
    $encoder newPath [[[ord::get_db] getTech] findLayer M2] ROUTED
    $encoder addPoint $access_x $access_y
    $encoder addPoint [expr {$access_x + $offset_x}] [expr {$access_y + $offset_y}]
  }
  $encoder end
  return $moved
}

# Layers of the wire's points at one place.
proc layers_at {net access} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layers {}
  set layer ""
  while {1} {
    set operation [$decoder next]
    if {$operation == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$operation == $odb::dbWireDecoder_PATH || $operation == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
    } elseif {$operation == $odb::dbWireDecoder_POINT || $operation == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$operation == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      if {[lindex $point 0] == [lindex $access 0] && [lindex $point 1] == [lindex $access 1]} {
        lappend layers $layer
      }
    }
  }
  return [lsort -unique $layers]
}

# PIN SHAPES
# M1 rectangles of an instance's pin in the block's coordinates. The revision ties stand unflipped.
proc pin_rects {iterm layer} {
  set inst [$iterm getInst]
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 122 "[$inst getName] stands [$inst getOrient], wanted R0"
  }
  lassign [$inst getLocation] origin_x origin_y
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        lappend rects [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
  return $rects
}

proc inside_any {rect rects} {
  lassign $rect x0 y0 x1 y1
  foreach other $rects {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# VIAS ON A PIN
# Every via of the net whose cut lands on the pin, with its place and its M1 pad.
proc vias_on_pin {net pin_shapes} {
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set point {}
  while {1} {
    set operation [$decoder next]
    if {$operation == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$operation == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$operation == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$operation == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      if {[[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      lassign $point x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      if {[inside_any [list $x $y $x $y] $pin_shapes]} {
        lappend found [list $via $point $pad]
      }
    }
  }
  return $found
}

# REVISION CHANGE
# Each bit's net moves from the cell of its pair that drives it to the other one: the connection by query of the
# pair's names, the wiring by moving the via on the old pin and the stub end above it by the pair's pitch.
set bits [setting_from_env METAL_ECO_BITS 0]
set revision_unit [lindex [split $REVISION_TIE_PATTERN *] 0]
foreach bit $bits {
  set cells [dict create]
  foreach {role pin} {high H low L} {
    set inst [$block findInst "$revision_unit\[$bit\].u_tie_$role"]
    if {$inst eq "NULL" || $inst eq ""} {
      utl::error FLW 123 "no $revision_unit\[$bit\].u_tie_$role in the database"
    }
    dict set cells $role [$inst findITerm $pin]
  }
  set high_net [[dict get $cells high] getNet]
  set low_net [[dict get $cells low] getNet]
  if {[load_count $high_net] > 0 && [load_count $low_net] == 0} {
    set from [dict get $cells high]
    set to [dict get $cells low]
  } elseif {[load_count $low_net] > 0 && [load_count $high_net] == 0} {
    set from [dict get $cells low]
    set to [dict get $cells high]
  } else {
    utl::error FLW 124 "bit $bit: [load_count $high_net] loads on the tie-high and [load_count $low_net] on the tie-low, wanted one cell loaded"
  }
  set bit_net [$from getNet]
  set spare_net [$to getNet]

  lassign [[$from getInst] getLocation] from_x from_y
  lassign [[$to getInst] getLocation] to_x to_y
  if {$from_y != $to_y} {
    utl::error FLW 125 "bit $bit: the pair stands in two rows"
  }
  set offset [list [expr {$to_x - $from_x}] 0]

  set vias [vias_on_pin $bit_net [pin_rects $from $metal1]]
  if {[llength $vias] != 1} {
    utl::error FLW 126 "bit $bit: [llength $vias] vias on the pin of [[$from getInst] getName], wanted one"
  }
  lassign [lindex $vias 0] via access pad
  lassign $pad x0 y0 x1 y1
  set new_pad [list [expr {$x0 + [lindex $offset 0]}] $y0 [expr {$x1 + [lindex $offset 0]}] $y1]
  if {![inside_any $new_pad [pin_rects $to $metal1]]} {
    utl::error FLW 127 "bit $bit: the moved [$via getName] pad $new_pad does not lie inside the pin of [[$to getInst] getName]"
  }

  # Connection
  foreach object [list [$from getInst] [$to getInst] $bit_net $spare_net] {
    $object setDoNotTouch 0
  }
  $from disconnect
  $to disconnect
  $to connect $bit_net
  $from connect $spare_net
  foreach object [list [$from getInst] [$to getInst] $bit_net $spare_net] {
    $object setDoNotTouch 1
  }

  # Wiring
  # An M2 stub that ends on the via moves with it. Where the wiring climbs from the via's place, the stack stays
  # and only the via moves, joined by an M2 segment.
  set stacked [expr {[lsort -unique [concat [layers_at $bit_net $access] M1 M2]] ne {M1 M2}}]
  if {$stacked} {
    set moved [copy_wire $bit_net $access $offset M1]
    set wanted {M1 1}
    set shapes "via, with an M2 segment,"
  } else {
    set moved [copy_wire $bit_net $access $offset]
    set wanted {M1 1 M2 1}
    set shapes "via and M2 end"
  }
  if {[lsort -stride 2 $moved] ne [lsort -stride 2 $wanted]} {
    utl::error FLW 128 "bit $bit: moved points by layer $moved, wanted $wanted"
  }
  utl::info FLW 129 [format "bit %s: net %s moved from %s to %s, %s %s from (%.3f, %.3f) to (%.3f, %.3f) um" \
    $bit [$bit_net getName] [[$from getInst] getName] [[$to getInst] getName] [$via getName] $shapes \
    [expr {[lindex $access 0] / 1000.0}] [expr {[lindex $access 1] / 1000.0}] \
    [expr {([lindex $access 0] + [lindex $offset 0]) / 1000.0}] [expr {[lindex $access 1] / 1000.0}]]
}

# SPARE CELLS
# A change of function takes spare cells and routes the nets that it touches.
if {[info exists ::env(METAL_ECO_CHANGES)]} {
  source $FLOW_DIR/metal_eco_spares.tcl
}

# CHECKS
# The router checks the whole block, as after the base layout's fill.
check_placement -verbose -report_file_name $REPORTS_DIR/6_check_placement.rpt
check_supply_pins 0
detailed_route -check_only -output_drc $REPORTS_DIR/6_route_drc.rpt
set route_violations [count_route_violations $REPORTS_DIR/6_route_drc.rpt]
if {$route_violations > 0} {
  utl::error FLW 130 "$route_violations router violations after the metal change, see $REPORTS_DIR/6_route_drc.rpt"
}

# OUTPUTS
# Written before extraction, which drops the router's patches from the session.
write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/final.def
write_verilog -remove_cells $PHYSICAL_ONLY_CELLS $RESULTS_DIR/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $RESULTS_DIR/final.spef
read_spef $RESULTS_DIR/final.spef
report_layout_stage "final"
report_clock_skew > $REPORTS_DIR/6_clock_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/6_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/6_hold.rpt
