source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

# READ DESIGN
# Power and drop at the typical corner, where the macros have their only view.
foreach lib $TYPICAL_LIB_FILES {
  read_liberty $lib
}
read_db $RESULTS_DIR/3_place.odb
read_sdc $SDC_FILE
source $PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# No workload activity exists before the netlist simulates, so inputs and registers toggle at a fixed rate.
set_power_activity -input -activity $IR_INPUT_ACTIVITY
set_power_activity -global -activity $IR_GLOBAL_ACTIVITY
report_power > $REPORTS_DIR/ir_power.rpt

# MACRO POWER
array set macro_floor $IR_MACRO_POWER_W
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set macro_report {}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists macro_floor($master)]} {
    continue
  }
  set liberty_power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
  set power [expr {max($liberty_power, $macro_floor($master))}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_total [expr {$macro_total + $power}]
  lappend macro_report [format "%-50s %-20s liberty %.2f mW, used %.2f mW" [$inst getName] $master \
    [expr {$liberty_power * 1e3}] [expr {$power * 1e3}]]
}
set power_values [sta::design_power $scene]
set design_total [lindex $power_values 3]
set file [open $REPORTS_DIR/ir_macro_power.rpt w]
puts $file [join $macro_report \n]
close $file

# CLOCK GATES
# Before the tree is built each clock gate drives its whole gated net, and all of that net's switching power would
# sit in one cell. That power is spread over the gate's sinks instead, as the tree's buffers will spread it.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [sta::instance_power [get_cells [$inst getName]] $scene] internal switching leakage total
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$internal + $leakage}]
  set share [expr {$switching / [llength $sinks]}]
  foreach sink $sinks {
    set sink_power [lindex [sta::instance_power [get_cells [$sink getName]] $scene] 3]
    set_pdnsim_inst_power -inst [$sink getName] -power [expr {$sink_power + $share}]
  }
}

# BUMPS
# A 50 um array over the block, VDD and VSS alternating in both directions, fed on M9.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sources(VDD) {}
set sources(VSS) {}
set columns [expr {int(ceil($die_width / $BUMP_PITCH))}]
set rows [expr {int(ceil($die_height / $BUMP_PITCH))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {($i + 0.5) * $BUMP_PITCH}]
    set y [expr {($j + 0.5) * $BUMP_PITCH}]
    if {$x > $die_width || $y > $die_height} {
      continue
    }
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    lappend sources($net) [list $x $y]
  }
}
set bump_file [open $REPORTS_DIR/ir_bumps.rpt w]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $IR_SUPPLY_VOLTAGE : 0.0}]
  set file [open $RESULTS_DIR/ir_sources_$net.csv w]
  foreach point $sources($net) {
    lassign $point x y
    puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $BUMP_SIZE $volts]
    puts $bump_file [format "%s M9 %.3f %.3f" $net $x $y]
  }
  close $file
}
close $bump_file

# SIGN-OFF FEED POINTS
# Sign-off takes single points, so each bump becomes three points on every M9 strap of its net under the pad.
set half [expr {$BUMP_SIZE / 2.0}]
set file [open $REPORTS_DIR/ir_power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach bump $sources($net) {
    lassign $bump bump_x bump_y
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($x - $bump_x) > $half} {
          continue
        }
        foreach offset [list [expr {-$half + 2.0}] 0.0 [expr {$half - 2.0}]] {
          set y [expr {$bump_y + $offset}]
          if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $IR_SUPPLY_VOLTAGE
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $RESULTS_DIR/ir_sources_$net.csv \
    -voltage_file $REPORTS_DIR/ir_voltage_$net.csv -error_file $REPORTS_DIR/ir_errors_$net.rpt
  set file [open $REPORTS_DIR/ir_voltage_$net.csv r]
  set drop 0.0
  foreach line [lrange [split [read $file] \n] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 3} {
      continue
    }
    set voltage [string trim [lindex $fields end]]
    set drop [expr {max($drop, $net eq "VDD" ? $IR_SUPPLY_VOLTAGE - $voltage : $voltage)}]
  }
  close $file
  set percent [expr {100.0 * $drop / $IR_SUPPLY_VOLTAGE}]
  lappend worst $net $percent
  utl::info FLW 60 [format "%s worst static drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1e3}] \
    $percent $IR_SUPPLY_VOLTAGE]
}

# Fed along every M9 strap instead, the drop leaves out the spreading from the bumps through M9 and M8, which
# splits the total between the top straps and the grid below them.
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -source_type STRAPS
  set text [utl::teeStringEnd]
  if {[regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> below]} {
    utl::info FLW 63 [format "%s drop below the M9 straps %.2f%%, so %.2f%% from the bumps into M9 and M8" \
      $net $below [expr {[dict get $worst $net] - $below}]]
  }
}
utl::info FLW 61 [format "power %.1f mW, of which macros %.1f mW as analyzed; %d bumps a rail" \
  [expr {$design_total * 1e3}] [expr {$macro_total * 1e3}] [llength $sources(VDD)]]
foreach {net percent} $worst {
  if {$percent > $IR_BUDGET_PCT} {
    utl::warn FLW 62 [format "%s drop %.2f%% is over the budget of %.1f%%" $net $percent $IR_BUDGET_PCT]
  }
}
