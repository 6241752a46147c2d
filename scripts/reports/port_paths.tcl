source [file join [file dirname [info script]] port_paths_design.tcl]

# WORST PATH OF EACH EDGE AND DIRECTION
# Each group line of the input file is: edge direction port...
# Clock ports start no data path of their own and are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups [open $::env(PORT_PATHS_GROUPS)]
close [open $::env(PORT_PATHS_REPORT) w]
set report [open $::env(PORT_PATHS_REPORT) a]
while {[gets $groups line] >= 0} {
  set edge [lindex $line 0]
  set direction [lindex $line 1]
  set ports [get_ports [lmap name [lrange $line 2 end] {expr {$name in $clock_ports ? [continue] : $name}}]]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts "PORTPATH $edge $direction none - -"
    continue
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  puts [format "PORTPATH %s %s %.1f %s %s" $edge $direction [get_property $worst slack] [get_full_name $start] \
    [get_full_name $end]]
  puts $report "#### $edge $direction"
  flush $report
  report_checks -from $start -to $end -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(PORT_PATHS_REPORT)
}
close $groups
close $report
