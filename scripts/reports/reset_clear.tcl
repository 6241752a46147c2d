source [file join [file dirname [info script]] port_paths_design.tcl]

# RESET TO THE OUTPUT VALID
# rst_n clears the valid of ul_out asynchronously. Timing leaves clear and preset arcs out unless asked, so the
# path from the pin to the port is timed here with them in, against rst_n's maximum delay less the output budget.
set sta_preset_clear_arcs_enabled 1
set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports ul_out_tvalid] -path_delay max]
if {[llength $paths] != 1} {
  puts "RESETCLEAR none"
  exit 1
}
set path [lindex $paths 0]
set last [lindex [get_property $path points] end]
puts [format "RESETCLEAR %.1f %.1f %s" [get_property $last arrival] [get_property $path slack] \
  [get_full_name [get_property $last pin]]]
report_checks -from [get_ports rst_n] -to [get_ports ul_out_tvalid] -path_delay max -fields {slew cap fanout} \
  -digits 1 > $::env(PORT_PATHS_REPORT)
