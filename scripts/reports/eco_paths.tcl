foreach lib $::env(ECO_PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_PATHS_NETLIST)
link_design $::env(ECO_PATHS_TOP)
read_spef $::env(ECO_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_propagated_clock [all_clocks]
set check $::env(ECO_PATHS_CHECK)
set taken $::env(ECO_PATHS_CELLS)

# LEGS
# A leg is the wire from a driver's output to one input: into each taken spare's connected inputs, and from its
# output to each load. Its delay is the arrival difference of the two pins on the worst path through the input,
# the wire's delay with the slew that it adds.
set ends {}
foreach cell $taken {
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [string match *_tie [get_full_name $net]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend ends $pin
    } else {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lappend ends $load
      }
    }
  }
}
foreach end $ends {
  set paths [find_timing_paths -through $end -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "ECOLEG $check - [get_full_name $end] none"
    continue
  }
  set worst [lindex $paths 0]
  set previous ""
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {$pin eq $end && $previous ne ""} {
      lassign $previous from from_arrival
      puts [format "ECOLEG %s %s %s %.1f %.1f %s" $check [get_full_name $from] [get_full_name $end] \
        [expr {[get_property $point arrival] - $from_arrival}] [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
      break
    }
    set previous [list $pin [get_property $point arrival]]
  }
}

# WORST PATH THROUGH EACH TAKEN SPARE
foreach cell $taken {
  set output [get_pins $cell/Y]
  set paths [find_timing_paths -through $output -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "ECOPATH $cell $check none"
    continue
  }
  set worst [lindex $paths 0]
  puts [format "ECOPATH %s %s %.1f %s %s" $cell $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -through $output -path_delay $check -fields {slew cap} -digits 1
}
