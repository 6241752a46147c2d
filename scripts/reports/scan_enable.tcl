source [file join [file dirname [info script]] port_paths_design.tcl]

# TREE
# Buffers and inverters from the port on; every other input pin that it reaches is a sink.
set tree {}
set sinks {}
set pending [list [get_nets scan_en]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      lappend tree $pin
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree $output
        lappend pending [get_nets -of_objects $output]
      }
    } else {
      lappend sinks $pin
    }
  }
}
set buffers [expr {[llength $tree] / 2}]
set kinds [dict create]
foreach pin $sinks {
  dict incr kinds "[regsub {x[0-9].*$} [get_property [get_cells -of_objects $pin] ref_name] {}]/[get_property $pin lib_pin_name]"
}
puts "SCANENABLE buffers $buffers"
puts "SCANENABLE sinks [llength $sinks] [join [lmap {kind count} $kinds {expr {"$kind:$count"}}] { }]"

# INSERTION AND SLEW
# Pin arrivals are read only after a full timing update, which a report forces.
with_output_to_variable ignored {
  report_worst_slack -max
}
# Insertion counts from the root buffer's input, next to the port, to each sink, on the later of the two edges.
set root_pin [lindex [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] 0]
set start [expr {max([get_property $root_pin arrival_max_rise], [get_property $root_pin arrival_max_fall])}]
set low 1e9
set high -1e9
set unreached 0
foreach pin $sinks {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || [string match -nocase *nan* "$rise $fall"]} {
    puts "unreached [get_full_name $pin] rise $rise fall $fall"
    incr unreached
    continue
  }
  set arrival [expr {max($rise, $fall) - $start}]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
puts "SCANENABLE unreached $unreached"
set worst_slew 0
set worst_slew_pin ""
foreach pin [concat $tree $sinks] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "SCANENABLE insertion %.1f %.1f" $low $high]
puts [format "SCANENABLE slew %.1f %s" $worst_slew $worst_slew_pin]

# WORST PATHS
foreach {check kind} {setup max hold min} {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $kind -sort_by_slack] 0]
  puts [format "SCANENABLE %s %.1f %s" $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  report_checks -from [get_ports scan_en] -to [get_property $path endpoint] -path_delay $kind -fields {slew cap fanout} \
    -digits 1 > $::env(PORT_PATHS_REPORT).$check
}
