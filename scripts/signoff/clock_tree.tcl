set_thread_count $::env(OWNCHECK_THREADS)

# READ LAYOUT
foreach lef $::env(OWNCHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(OWNCHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(OWNCHECK_DEF)

# Every set_max_transition of the constraints is recorded on its way in, so that a clock-path limit is found
# wherever the SDC sets it.
set transition_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  lappend ::transition_limits $args
  sdc_set_max_transition {*}$args
}
read_sdc $::env(OWNCHECK_SDC)

if {$::env(OWNCHECK_SPEF) ne ""} {
  read_spef $::env(OWNCHECK_SPEF)
} else {
  source $::env(OWNCHECK_RC_SCRIPT)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# From each clock's port through every cell whose output still carries a clock (buffers, inverters, gates and
# muxes) to the pins where it stops: registers and macro clock pins. Each sink keeps the parity of the inverters
# on its way, so that its insertion delay is read on the transition that the source's rising edge makes there,
# and whether any tree buffer drives it.
proc clock_network {clock} {
  set unbuffered 0
  set tree {}
  set sinks {}
  set seen [dict create]
  set pending {}
  foreach source [get_property $clock sources] {
    lappend tree $source
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [list [get_nets [[$port getNet] getName]] 0 0]
    } else {
      foreach net [get_nets -quiet -of_objects $source] {
        lappend pending [list $net 0 0]
      }
    }
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net parity buffered
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend tree $pin
      set cell [get_cells -of_objects $pin]
      set outputs {}
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]] > 0} {
          lappend outputs $output
        }
      }
      if {[llength $outputs] == 0} {
        lappend sinks [list $pin $parity]
        if {!$buffered} {
          incr unbuffered
        }
        continue
      }
      set next $parity
      if {[regexp {^(INV|CKINV)} [get_property $cell ref_name]]} {
        set next [expr {1 - $parity}]
      }
      set next_buffered [expr {$buffered || [regexp {^(BUF|HB[0-9]|INV|CKINV)} [get_property $cell ref_name]]}]
      foreach output $outputs {
        lappend tree $output
        foreach load_net [get_nets -quiet -of_objects $output] {
          lappend pending [list $load_net $next $next_buffered]
        }
      }
    }
  }
  return [list $tree $sinks $unbuffered]
}

# CLOCK-PATH SLEW LIMITS
# A limit with -clock_path binds every pin of the named clocks' trees, at every corner and mode.
proc clock_limits {clock_name} {
  set limits {}
  foreach arguments $::transition_limits {
    if {[lsearch -exact $arguments -clock_path] < 0} {
      continue
    }
    set edge both
    set values {}
    set objects {}
    foreach argument $arguments {
      if {$argument in {-rise -fall}} {
        set edge [string range $argument 1 end]
      } elseif {$argument in {-clock_path -data_path}} {
      } elseif {[string is double -strict $argument]} {
        lappend values $argument
      } else {
        lappend objects {*}$argument
      }
    }
    foreach object $objects {
      if {[get_full_name $object] eq $clock_name} {
        lappend limits [list $edge [lindex $values 0]]
      }
    }
  }
  return $limits
}

foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  lassign [clock_network $clock] tree sinks unbuffered

  # INSERTION DELAY AND SKEW
  set inverted 0
  set unclocked {}
  foreach sink $sinks {
    lassign $sink pin parity
    set edge [expr {$parity ? "fall" : "rise"}]
    incr inverted $parity
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    # A pin that clocks no register shows where the timer stopped the clock, at a closed gate for example.
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(OWNCHECK_MACROS)} {
      set kind macro
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } else {
      set kind stopped
    }
    puts [format "DATA SINK %s %s %.3f %.3f %s" $clock_name $kind $late $early [get_full_name $pin]]
  }
  puts "DATA CLOCK $clock_name $period [llength $sinks] $inverted [llength $unclocked] [llength $tree] $unbuffered"
  foreach pin [lrange $unclocked 0 9] {
    puts "DATA UNCLOCKED $clock_name $pin"
  }

  # SLEW ON THE TREE
  foreach limit [clock_limits $clock_name] {
    lassign $limit edge value
    set property [expr {$edge eq "both" ? "slew_max" : "slew_max_$edge"}]
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin $tree {
      set slew [get_property $pin $property]
      if {$slew eq ""} {
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $value} {
        incr over
      }
    }
    puts [format "DATA SLEW %s %s %.3f %d %d %.3f %s" $clock_name $edge $value [llength $tree] $over $worst \
      $worst_pin]
  }
}
puts "DATA END"
