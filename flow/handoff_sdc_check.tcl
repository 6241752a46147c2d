source [file join [file dirname [info script]] handoff_common.tcl]
set design [setting_from_env HANDOFF_SDC_DESIGN $FINAL_DB]
set written_slack [setting_from_env HANDOFF_SDC_SLACK $HANDOFF_DIR/work/sdc_slack.txt]

# READ DESIGN
# A fresh session on the same layout and both corners. A small DEF serves the check's own bad-input test.
define_corners slow fast
foreach lib $SLOW_LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
  read_liberty -corner fast $lib
}
if {[file extension $design] eq ".def"} {
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
  read_spef $HANDOFF_SPEF
}

# READ BACK
# Every message of the timer while a file is read counts as a miss, and so does any file that it sources.
set misses {}
set first_mode ""
foreach mode $MODES {
  set path [setting_from_env HANDOFF_SDC_[string toupper $mode] $HANDOFF_DIR/${DESIGN_NAME}_$mode.sdc]
  set file [open $path r]
  set text [read $file]
  close $file
  foreach line [regexp -all -inline -line {^\s*source\s.*$} $text] {
    lappend misses "$mode: [string trim $line]"
  }

  set_mode $mode
  utl::teeStringBegin
  set failed [catch {read_sdc $path} error]
  set messages [utl::teeStringEnd]
  if {$failed} {
    lappend misses "$mode: $error"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR)|^(Warning|Error)} $line]} {
      lappend misses "$mode: $line"
    }
  }
  if {$first_mode eq ""} {
    set first_mode $mode
  } else {
    define_scene ${mode}_slow -mode $mode -liberty $SLOW_LIB_FILES
    define_scene ${mode}_fast -mode $mode -liberty $FAST_LIB_FILES
  }
}
set_mode $first_mode

# SLACK
# The worst setup and hold slack of each scene must be those of the session that wrote the files.
set compared 0
if {[file exists $written_slack]} {
  set file [open $written_slack r]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line scene setup hold
    set read_setup [format %.3f [sta::worst_slack -max -scene $scene]]
    set read_hold [format %.3f [sta::worst_slack -min -scene $scene]]
    if {abs($read_setup - $setup) > 0.01 || abs($read_hold - $hold) > 0.01} {
      lappend misses "$scene: setup $read_setup and hold $read_hold ps, written with $setup and $hold"
    }
    incr compared
  }
  close $file
} elseif {$written_slack ne "none"} {
  lappend misses "no slacks of the writing session in $written_slack"
}

if {[llength $misses] > 0} {
  utl::error FLW 111 "[llength $misses] misses in the hand-off constraints:\n[join $misses \n]"
}
utl::info FLW 112 "constraints of modes $MODES read back clean; worst slacks of $compared scenes as written"
