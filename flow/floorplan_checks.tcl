# CLEAR ARCS
# rst_n clears the valid of ul_out asynchronously, and its path through the clear to the port has the east output
# budget within rst_n's maximum delay (329 ps at SS). Timing leaves clear and preset arcs out unless asked, so
# every layout stage that sources this file asks, and placement and repair see that path.
set ::sta_preset_clear_arcs_enabled 1

# CONSTRAINTS
# An SDC object query that matches nothing only warns in the timer, so the warnings are caught here and fail the
# stage.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set misses {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|matches nothing|no objects|does nothing} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    utl::error FLW 1 "[file tail $file]: [llength $misses] constraint queries match nothing:\n[join $misses \n]"
  }
}

# Spare flops have their clock pins tied low until an ECO takes one, so they may stand unclocked. Their pins are
# taken out of the timer's list of unclocked registers, and the list goes only if nothing else is in it.
proc drop_spare_clock_pins {messages} {
  set groups {}
  foreach line [split $messages "\n"] {
    if {[regexp {^\S} $line] || [llength $groups] == 0} {
      lappend groups [list $line {}]
    } else {
      lset groups end 1 [concat [lindex $groups end 1] [list $line]]
    }
  }
  set kept {}
  set spares 0
  foreach group $groups {
    lassign $group header lines
    if {[string match "*unclocked register/latch pins*" $header]} {
      set others {}
      foreach line $lines {
        if {[string match "$::SPARE_PATTERN/*" [string trim $line]]} {
          incr spares
        } else {
          lappend others $line
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      set lines $others
    }
    lappend kept $header {*}$lines
  }
  return [list [string trim [join $kept "\n"]] $spares]
}

# The timer lists an endpoint as unconstrained when its only path starts at an unclocked input, even where a
# set_max_delay bounds that path (rst_n into its synchroniser). Such an endpoint passes if it has a finite slack.
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock
  lassign [drop_spare_clock_pins [string trim [utl::teeStringEnd]]] messages spare_clocks
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set endpoints [string trim [utl::teeStringEnd]]
  set bounded {}
  set open {}
  foreach line [split $endpoints "\n"] {
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
      continue
    }
    set slack [get_property [get_pins $name] slack_max]
    if {$slack ne "" && abs($slack) < 1e20} {
      lappend bounded "$name (path delay only, slack $slack)"
    } else {
      lappend open $name
    }
  }
  set file [open $report w]
  puts $file $messages
  puts $file "spare flops with their clock pins tied low: $spare_clocks"
  puts $file "unconstrained endpoints: [llength $open]"
  puts $file [join $open \n]
  puts $file "endpoints bounded by a path delay alone: [llength $bounded]"
  puts $file [join $bounded \n]
  close $file
  if {$messages ne "" || [llength $open] > 0} {
    utl::error FLW 2 "check_setup is not clean, see $report"
  }
}

# MACROS
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name has orientation [$inst getOrient], which turns its pins off the M4 tracks"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 3 "illegal macro placement:\n[join $faults \n]"
  }
  utl::info FLW 4 "[llength $macros] macros placed legally"
}

# SUPPLIES
proc check_supply_pins {floorplanning} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 5 "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    set error_file $::REPORTS_DIR/power_grid_$net.rpt
    file delete -force $error_file
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning -error_file $error_file
    } else {
      check_power_grid -net $net -error_file $error_file
    }
    if {[file exists $error_file] && [file size $error_file] > 0} {
      utl::error FLW 6 "$net grid is not connected, see $error_file"
    }
  }
}
