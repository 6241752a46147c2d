foreach lib $::env(POWER_SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_SLACK_NETLIST)
link_design pimc
read_spef $::env(POWER_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SLACK_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# WORST SETUP SLACK OF EACH INSTANCE
# An instance with no constrained path through any of its pins is written as "none".
set table [open $::env(POWER_SLACK_TABLE) w]
set count 0
foreach inst [get_cells *] {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string is alpha $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst none
  }
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$worst"
  incr count
}
close $table
puts "POWERSLACK instances $count"
