source [file join [file dirname [info script]] settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
source $FLOW_DIR/route_common.tcl
set_thread_count $LAYOUT_THREADS

# READ DESIGN
# The base layout is read from its own build and never written; every database of this stage goes to
# RESULTS_DIR. The change list was derived from the patched RTL by scripts/functional_eco/change_list.py.
set base_db [setting_from_env FUNCTIONAL_ECO_BASE_DB $PROJECT_DIR/build/pnr/6_final.odb]
source [setting_from_env FUNCTIONAL_ECO_CHANGES $RESULTS_DIR/changes.tcl]
read_layout_design $base_db
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
set db [ord::get_db]
report_layout_stage "base layout"

# PIN NETS AND SHAPES BEFORE THE EDIT
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$inst getOrigin] [$inst getOrient] [lsort $shapes]]
}

set old_pins {}
foreach entry $ECO_REMOVE {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 100 "the change list removes $name ($master), which the base layout does not hold"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set old_pins $name [[$iterm getMTerm] getName] [list [[$iterm getNet] getName] [pin_shapes $iterm]]
    }
  }
}

# REMOVED CELLS
# The scan enable tree is kept from repair by dont-touch, which also bars any edit of its nets; it is lifted on
# the nets that this change edits and set again after it.
set untouchable {}
foreach entry $ECO_REMOVE {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend untouchable $net
    }
  }
}
set sites {}
foreach entry $ECO_REMOVE {
  lassign $entry name master
  set inst [$block findInst $name]
  dict set sites $name [list {*}[$inst getOrigin] [$inst getOrient]]
  odb::dbInst_destroy $inst
}

# ADDED CELLS
# Each new register takes the site that its namesake left: the same place, next to the same fanin and fanout.
set added {}
foreach entry $ECO_ADD {
  lassign $entry name master site_of connections
  # Bus indices in instance names are escaped in the database, as the base's netlist reader stores them.
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  lassign [dict get $sites $site_of] x y orient
  $inst setOrient $orient
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 101 "net $net_name of $name/$pin is not in the base layout"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
}

# SCAN CHAINS
set rewired_from {}
foreach entry $ECO_SCAN {
  lassign $entry name pin net_name
  set iterm [[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend rewired_from [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}
foreach net [lsort -unique $untouchable] {
  $net setDoNotTouch 1
}
global_connect
write_db $RESULTS_DIR/6_1_edit.odb

# PLACEMENT
# Every base cell is locked, so legalization can move only the new cells; each sits in a free site already.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $added entry $ECO_ADD {
  lassign [dict get $sites [lindex $entry 2]] x y
  if {[$inst getOrigin] ne [list $x $y]} {
    utl::warn FLW 102 "[$inst getName] was legalized away from its namesake's site to [$inst getOrigin]"
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $REPORTS_DIR/6_eco_check_placement.rpt
write_db $RESULTS_DIR/6_2_place.odb

# TOUCHED NETS
# A net is rerouted where a pin joined or left it, or where the new cell's pin lies elsewhere than the old one's.
# Nets whose pin kept its net and its shape keep their wires.
set touched [lsort -unique $rewired_from]
foreach entry $ECO_SCAN {
  lappend touched [lindex $entry 2]
}
foreach entry $ECO_ADD {
  lassign $entry name master site_of
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net_name [[$iterm getNet] getName]
    if {![dict exists $old_pins $site_of $pin]} {
      lappend touched $net_name
      continue
    }
    lassign [dict get $old_pins $site_of $pin] old_net old_shapes
    if {$old_net ne $net_name} {
      lappend touched $old_net $net_name
    } elseif {$old_shapes ne [pin_shapes $iterm]} {
      lappend touched $net_name
    }
  }
}
dict for {site_of pins} $old_pins {
  dict for {pin entry} $pins {
    set old_net [lindex $entry 0]
    set kept 0
    foreach iterm [[$block findNet $old_net] getITerms] {
      if {[$iterm getInst] in $added} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend touched $old_net
    }
  }
}
set touched [lsort -unique $touched]
set report [open $REPORTS_DIR/6_eco_touched_nets.txt w]
puts $report [join $touched "\n"]
close $report
utl::info FLW 103 "[llength $touched] nets to reroute: [join $touched {, }]"

# ROUTING
# Only the touched nets lose their wires. The global router routes them alone, and the detailed router then
# routes every net that has no wire.
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $REPORTS_DIR/6_eco_route_drc.rpt \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1
set route_violations [count_route_violations $REPORTS_DIR/6_eco_route_drc.rpt]
set antenna_violations [check_antennas -report_file $REPORTS_DIR/6_eco_antenna.rpt]
write_db $RESULTS_DIR/6_3_route.odb
if {$route_violations > 0 || $antenna_violations > 0} {
  utl::error FLW 104 "the ECO route left $route_violations router violations and $antenna_violations antenna violations"
}

# FILL
# The new cells stand in the old sites, so the fill of the base stays as it is and is only checked.
global_connect
check_placement -verbose -report_file_name $REPORTS_DIR/6_eco_check_placement_final.rpt
check_supply_pins 0
detailed_route -check_only -output_drc $REPORTS_DIR/6_eco_final_drc.rpt
set route_violations [count_route_violations $REPORTS_DIR/6_eco_final_drc.rpt]
if {$route_violations > 0} {
  utl::error FLW 105 "$route_violations router violations in the final ECO layout, see $REPORTS_DIR/6_eco_final_drc.rpt"
}

# OUTPUTS
write_db $RESULTS_DIR/6_final.odb
write_def $RESULTS_DIR/final.def
write_verilog -remove_cells $PHYSICAL_ONLY_CELLS $RESULTS_DIR/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $RESULTS_DIR/final.spef
read_spef $RESULTS_DIR/final.spef
report_layout_stage "after the functional ECO"
report_clock_arrivals $REPORTS_DIR/6_eco_clock_arrivals.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $REPORTS_DIR/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $REPORTS_DIR/6_eco_electrical.rpt
