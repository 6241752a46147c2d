foreach lib $::env(TAP_PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TAP_PATHS_NETLIST)
link_design $::env(TAP_PATHS_TOP)
read_spef $::env(TAP_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TAP_PATHS_SDC)
set_propagated_clock [all_clocks]

# WORST PATH OF EACH GROUP
# Each group line of the input file is: name from-pattern to-pattern, with cell patterns; the endpoints are the
# data pins of the 'to' cells.
set check $::env(TAP_PATHS_CHECK)
set groups [open $::env(TAP_PATHS_GROUPS)]
close [open $::env(TAP_PATHS_REPORT) w]
while {[gets $groups line] >= 0} {
  lassign $line name from to
  # A pattern clock:NAME stands for every register of that clock.
  set ends {}
  foreach {option pattern} [list -from $from -to $to] {
    if {[string match clock:* $pattern]} {
      lappend ends $option [get_clocks [string range $pattern 6 end]]
    } else {
      lappend ends $option [get_cells $pattern]
    }
  }
  set paths [find_timing_paths {*}$ends -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "TAPPATH $name none - -"
    continue
  }
  set worst [lindex $paths 0]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "TAPPATH %s %.1f %s %s" $name [get_property $worst slack] $start $end]
  set report [open $::env(TAP_PATHS_REPORT) a]
  puts $report "#### $name"
  close $report
  report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay $check \
    -fields {slew cap} -digits 1 >> $::env(TAP_PATHS_REPORT)
}
close $groups
