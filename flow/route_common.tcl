# READ DESIGN
# Slow and fast corners from the clock tree on: setup binds at the slow one and hold mostly at the fast one.
proc read_layout_design {database} {
  define_corners slow fast
  foreach lib $::SLOW_LIB_FILES {
    read_liberty -corner slow $lib
  }
  foreach lib $::FAST_LIB_FILES {
    read_liberty -corner fast $lib
  }
  read_db $database
  source $::PLATFORM_DIR/setRC.tcl
  set_dont_use $::DONT_USE_CELLS
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLOCK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# MODES
# Every mode is timed and repaired together. The main mode takes the two corners; each other mode gets scenes
# of its own on the same libraries. Called again once the tree stands, so that port budgets follow it.
set modes_read {}
proc read_mode_constraints {} {
  foreach mode $::MODES {
    set_mode $mode
    read_checked_sdc $::CONSTRAINTS_DIR/$mode.sdc
    if {$mode ni $::modes_read && $mode ne [lindex $::MODES 0]} {
      define_scene ${mode}_slow -mode $mode -liberty $::SLOW_LIB_FILES
      define_scene ${mode}_fast -mode $mode -liberty $::FAST_LIB_FILES
    }
    lappend ::modes_read $mode
  }
  set_mode [lindex $::MODES 0]
}

# ROUTER CHECK
proc count_route_violations {report} {
  set file [open $report r]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# STAGE SUMMARY
# Worst slacks are over every mode and corner together.
proc report_layout_stage {label} {
  set block [ord::get_db_block]
  utl::info FLW 80 [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d instances, cell area %.0f um2" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [llength [$block getInsts]] [expr {[rsz::design_area] * 1e12}]]
}

# CLOCK ARRIVALS
# Latest arrival of the active edge and slew at every register and macro clock pin, grouped by clock and kind
# of sink. Macro pins count apart because they sit behind their own clock gates. Every clock here has its
# falling edge at half its period.
proc clock_pin_entry {pin} {
  set clock [lindex [get_property $pin clocks] 0]
  set fall_edge [expr {[get_property $clock period] / 2.0}]
  set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$arrival >= $fall_edge} {
    set arrival [expr {$arrival - $fall_edge}]
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  return [list [get_name $clock] [get_full_name $pin] $arrival $slew]
}

proc report_clock_arrivals {file} {
  set groups {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    lassign [clock_pin_entry $pin] clock name arrival slew
    dict lappend groups "$clock register" [list $name $arrival $slew]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [llength [get_property $pin clocks]] > 0} {
        lassign [clock_pin_entry $pin] clock name arrival slew
        dict lappend groups "$clock macro" [list $name $arrival $slew]
      }
    }
  }

  set out [open $file w]
  puts $out [format "%-6s %-9s %6s %9s %9s %9s %9s" clock sinks count "min (ps)" "mean" "max" "slew max"]
  set means {}
  dict for {key pins} $groups {
    set arrivals [lmap entry $pins {lindex $entry 1}]
    set slews [lmap entry $pins {lindex $entry 2}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $key $mean
    set line [format "%-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $pins] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
    puts $out $line
    utl::info FLW 81 $line
  }
  puts $out "\nmacro clock pins against the mean register arrival of their clock (ps)"
  dict for {key pins} $groups {
    lassign $key clock kind
    if {$kind ne "macro" || ![dict exists $means "$clock register"]} {
      continue
    }
    foreach entry [lsort -index 0 $pins] {
      lassign $entry name arrival slew
      puts $out [format "%-60s %+7.1f  slew %5.1f" $name [expr {$arrival - [dict get $means "$clock register"]}] $slew]
    }
  }
  close $out
}

# HOLD ON INPUT PATHS
# Hold repair tends to buffer a failing input path on a net that it shares with the input's setup-critical
# branch, right behind the port buffer or at a shared register input. Each input path that misses hold therefore
# gets its buffer on the load pin of that path with the most setup slack, one buffer a round until the path meets
# its margin.
proc repair_input_hold {parasitics} {
  set inputs [all_inputs -no_clocks]
  set inserted 0
  for {set round 0} {$round < 8} {incr round} {
    set chosen {}
    foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::INPUT_HOLD_MARGIN] {
      set best ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        # The pin behind a port stays free: its net is the port's own. So does a pin of a dont_touch cell (a port
        # buffer behind the general hold repair's buffers), which takes no buffer before it.
        if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] == 0
            || [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] isDoNotTouch]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$best eq "" || $setup > $best_setup} {
          set best [get_full_name $pin]
          set best_setup $setup
        }
      }
      if {$best ne "" && $best ni $chosen} {
        lappend chosen $best
      }
    }
    if {[llength $chosen] == 0} {
      break
    }
    foreach name $chosen {
      insert_buffer -buffer_cell $::INPUT_HOLD_BUFFER -load_pins [get_pins $name] \
        -buffer_name input_hold -net_name input_hold_net
    }
    incr inserted [llength $chosen]
    estimate_parasitics $parasitics
  }
  utl::info FLW 91 "$inserted hold buffers on input paths"
}

# Nets of input paths with less setup slack than the guard, ports' own nets included, are kept from the general
# hold repair once those paths have their own.
proc guard_input_paths {} {
  set nets {}
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $::INPUT_PATH_GUARD]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        dict set nets [get_full_name $pin] 1
      } elseif {[get_property $pin direction] eq "output"} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  set nets [get_nets [dict keys $nets]]
  set_dont_touch $nets
  utl::info FLW 92 "[llength $nets] nets of [llength $paths] input paths kept from hold repair"
  return $nets
}
