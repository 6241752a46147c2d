# CHANGE LIST
# ECO_CELLS, ECO_MOVES, ECO_NEW_NETS and ECO_TOUCHED, from the query of the base's final netlist.
source $::env(METAL_ECO_CHANGES)

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 140 "no net $name in the database"
  }
  return $net
}

proc find_iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || $inst eq ""} {
    utl::error FLW 141 "no instance $instance in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 142 "$instance has no pin $pin"
  }
  return $iterm
}

# Layers that a net's wiring uses, vias by their cut layer.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set operation [$decoder next]
    if {$operation == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$operation == $odb::dbWireDecoder_PATH || $operation == $odb::dbWireDecoder_JUNCTION} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$operation == $odb::dbWireDecoder_TECH_VIA} {
      foreach box [[$decoder getTechVia] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# EDIT
global_route -start_incremental
set kept {}
foreach name $ECO_NEW_NETS {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 144 "net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# Each taken spare leaves its group's tie net on the pins that the change uses, and its output takes a new net.
foreach cell $ECO_CELLS {
  lassign $cell instance role inputs output
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || $inst eq ""} {
    utl::error FLW 145 "no spare $instance in the database"
  }
  set group [regsub {_[a-z0-9]+(_[0-9]+)?$} $instance ""]
  set tie [find_net ${group}_tie]
  foreach object [list $inst $tie] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  foreach {pin name} $inputs {
    set iterm [find_iterm $instance $pin]
    if {[$iterm getNet] ne $tie} {
      utl::error FLW 146 "$instance/$pin is not on ${group}_tie, so the spare is not free"
    }
    $iterm disconnect
    $iterm connect [find_net $name]
  }
  lassign $output pin name
  set iterm [find_iterm $instance $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    utl::error FLW 147 "$instance/$pin drives [[$iterm getNet] getName], so the spare is not free"
  }
  $iterm connect [find_net $name]
  utl::info FLW 148 "$instance ($role) takes [join $inputs { }] and drives $name"
}

foreach move $ECO_MOVES {
  lassign $move instance pin from to
  set iterm [find_iterm $instance $pin]
  if {[[$iterm getNet] getName] ne $from} {
    utl::error FLW 149 "$instance/$pin is on [[$iterm getNet] getName], wanted $from"
  }
  $iterm disconnect
  $iterm connect [find_net $to]
  utl::info FLW 150 "$instance/$pin moves from $from to $to"
}
foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}

# ROUTING
# Only the nets that lost a pin lose their wires, since a wire left to the old pin would short it to its new net.
# The global router routes them, the new nets and the branches of the nets that gained a pin alone, and the
# detailed router then routes every net that has no wire, and adds each branch to the wire that its net keeps, on
# the block's signal layers. Held to M4 or M5 in the global route, the detailed router still took a net one or two
# layers higher, and given a lower top layer it routes anew every net that has wire above it, so the ECO may change
# any signal layer (M1 to M7, V1 to V6).
foreach name $ECO_TOUCHED {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $REPORTS_DIR/6_metal_eco_route_drc.rpt \
  -droute_end_iter $DETAILED_ROUTE_ITERATIONS \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1
set route_violations [count_route_violations $REPORTS_DIR/6_metal_eco_route_drc.rpt]
set antenna_violations [check_antennas -report_file $REPORTS_DIR/6_metal_eco_antenna.rpt]
if {$route_violations > 0 || $antenna_violations > 0} {
  utl::error FLW 151 "the ECO route left $route_violations router violations and $antenna_violations antenna violations"
}
foreach name [concat $ECO_TOUCHED $ECO_JOINED $ECO_NEW_NETS] {
  set layers [wire_layers [find_net $name]]
  if {$layers eq ""} {
    utl::error FLW 152 "net $name has no wire after the ECO route"
  }
  utl::info FLW 153 "net $name routed on [join $layers {, }]"
}
