# SCAN DESCRIPTION
# Written from the final netlist: each link is traced from the previous cell's output, through whatever buffers
# and inverters repair put on that net, to the next scan input, so the description states every inversion.
proc trace_link {net target} {
  set queue [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach entry $queue {
      lassign $entry net inverted
      if {$target in [$net getBTerms]} {
        return $inverted
      }
      foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
          return $inverted
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
          }
        }
      }
    }
    set queue $next
  }
  return -1
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_scan_description {path chains} {
  global DESIGN_NAME SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT
  set block [ord::get_db_block]
  set file [open $path w]
  puts $file "\{"
  puts $file "  \"design\": [json_string $DESIGN_NAME],"
  puts $file "  \"scan_enable\": [json_string $SCAN_ENABLE_PORT],"
  puts $file "  \"scan_enable_active\": 1,"
  puts $file "  \"test_mode\": 1,"
  puts $file "  \"chains\": \["
  set count [llength $chains]
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm "${SCAN_IN_PORT}\[$chain\]"] getNet]
    set parity 0
    set flops 0
    set entries {}
    foreach cell [lindex $chains $chain] {
      lassign $cell name master clock edge kind
      set inst [$block findInst $name]
      set input [$inst findITerm [expr {$kind eq "lockup" ? "D" : "SI"}]]
      set inverted [trace_link $net $input]
      if {$inverted < 0} {
        utl::error FLW 70 "chain $chain is broken before $name"
      }
      set parity [expr {$parity ^ $inverted}]
      if {$kind eq "flop"} {
        incr flops
        set output QN
      } else {
        set output Q
      }
      lappend entries [format {        {"instance": %s, "cell": %s, "clock": %s, "edge": %s, "kind": %s, "inverted_from_scan_in": %s}} \
        [json_string [string map {\\ {}} $name]] [json_string [[$inst getMaster] getName]] [json_string $clock] \
        [json_string $edge] [json_string $kind] [expr {$parity ? "true" : "false"}]]
      if {$kind eq "flop"} {
        set parity [expr {!$parity}]
      }
      set net [[$inst findITerm $output] getNet]
    }
    set inverted [trace_link $net [$block findBTerm "${SCAN_OUT_PORT}\[$chain\]"]]
    if {$inverted < 0} {
      utl::error FLW 71 "chain $chain does not reach ${SCAN_OUT_PORT}\[$chain\]"
    }
    set parity [expr {$parity ^ $inverted}]
    puts $file "    \{"
    puts $file "      \"name\": \"chain$chain\","
    puts $file "      \"scan_in\": [json_string "${SCAN_IN_PORT}\[$chain\]"],"
    puts $file "      \"scan_out\": [json_string "${SCAN_OUT_PORT}\[$chain\]"],"
    puts $file "      \"length\": $flops,"
    puts $file "      \"scan_out_inverted_from_scan_in\": [expr {$parity ? "true" : "false"}],"
    puts $file "      \"cells\": \["
    puts $file [join $entries ",\n"]
    puts $file "      \]"
    puts $file "    \}[expr {$chain < $count - 1 ? "," : ""}]"
  }
  puts $file "  \]"
  puts $file "\}"
  close $file
  utl::info FLW 72 "scan description traced through the netlist and written to $path"
}
