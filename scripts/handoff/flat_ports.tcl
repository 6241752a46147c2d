source [file join [file dirname [info script]] .. .. flow handoff_common.tcl]
set corner $::env(HANDOFF_CORNER)

# READ DESIGN
# Every port delay of these constraints is zero against its clock, so that arrivals count from the edge at the
# clock port, as the timing model's arcs do.
foreach lib [corner_lib_files $corner] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_FLAT_SDC)

proc clock_word {clock} {
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

# The capture edge comes from the timer, because a setup larger than the clock latency puts the required time
# before the edge.
proc path_words {end} {
  set first [lindex [get_property $end points] 0]
  return [list [get_property $end arrival] [get_property $end required] [get_property $end slack] \
    [get_property $first arrival] [sta::time_sta_ui [$end target_clk_time]] \
    [clock_word [get_property $end startpoint_clock]] [clock_word [get_property $end endpoint_clock]] \
    [get_full_name [get_property $end endpoint]]]
}

# PORTS
# The worst path of each path group from an input and to an output, late and early. An input is also taken to
# each edge of each clock apart, because registers of both edges of one clock (the TAP's start bit falls) each
# give the model an arc of their own.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      foreach clock [all_clocks] {
        lappend ends {*}[find_timing_paths -from $port -rise_to $clock -path_delay $side -group_path_count 1]
        lappend ends {*}[find_timing_paths -from $port -fall_to $clock -path_delay $side -group_path_count 1]
      }
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach end $ends {
      puts "DATA PATH $name $direction $side [path_words $end]"
    }
  }
}

# CLOCK PORTS
# Each clock port keeps a net of its own name.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    puts "DATA CAP [get_full_name $port] [get_property [get_nets [get_full_name $port]] capacitance]"
  }
}
puts "DATA END"
