foreach lib $::env(REVISION_ARCS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REVISION_ARCS_NETLIST)
link_design pimc
read_spef $::env(REVISION_ARCS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REVISION_ARCS_SDC)
set_propagated_clock [all_clocks]

# WORST PATH THROUGH EACH PIN
# A pin whose arc the tie constants disable has no path.
foreach pin $::env(REVISION_ARCS_PINS) {
  foreach check {max min} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "REVISIONARC $pin $check none - -"
      continue
    }
    set worst [lindex $paths 0]
    puts [format "REVISIONARC %s %s %.1f %s %s" $pin $check [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks -through [get_pins $pin] -path_delay $check -fields {slew cap} -digits 1
  }
}
