source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]
source $FLOW_DIR/floorplan_checks.tcl
set_thread_count $THREADS

# READ DESIGN
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(VT_SWAPS_DB)
read_checked_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
puts [format "VTSWAPS worst %.1f" [sta::worst_slack -max]]

# CELLS TO TRACE
set traced {}
set cells [open $::env(VT_SWAPS_CELLS)]
while {[gets $cells name] >= 0} {
  dict set traced $name 1
}
close $cells

# WORST SETUP SLACK OF EACH INSTANCE
# The worst slack of the cell's data pins in ps, as placement's repair sees it, or "none" where no constrained path
# passes through the cell. Pins on the ideal clock network are left out, since their slack is not a data path's.
# For the listed cells the worst path through an output pin is traced to its endpoint as well.
set table [open $::env(VT_SWAPS_TABLE) w]
set count 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set worst ""
  set outputs {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[llength [get_property $pin clocks]] > 0} continue
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst none
  }
  set endpoint -
  if {[dict exists $traced $name] && $worst ne "none" && [llength $outputs] > 0} {
    set path [lindex [find_timing_paths -through $outputs -path_delay max -sort_by_slack] 0]
    if {$path ne ""} {
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts $table "$name\t[get_property $inst ref_name]\t$worst\t$endpoint"
  incr count
}
close $table
puts "VTSWAPS instances $count"
