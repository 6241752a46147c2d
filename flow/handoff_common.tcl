source [file join [file dirname [info script]] settings.tcl]

# HAND-OFF FOLDER
set HANDOFF_DIR [setting_from_env HANDOFF_DIR $BUILD_DIR/handoff]
set FINAL_DB $RESULTS_DIR/6_final.odb
set HANDOFF_SPEF $HANDOFF_DIR/${DESIGN_NAME}_SS.spef
file mkdir $HANDOFF_DIR

# GENERATED FILE HEADER
# The writers put a stamp of the tool on the first lines. It is replaced by a note of what generated the view, so
# that a view reads the same from one run to the next and names no tool.
proc replace_header {path stamp_pattern header} {
  set file [open $path r]
  set lines [split [read $file] "\n"]
  close $file
  while {[llength $lines] > 0 && [regexp $stamp_pattern [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set file [open $path w]
  puts -nonewline $file [join [concat $header $lines] "\n"]
  close $file
}

# CORNER LIBRARIES
proc corner_lib_files {corner} {
  switch -- $corner {
    SS {return $::SLOW_LIB_FILES}
    TT {return $::TYPICAL_LIB_FILES}
    FF {return $::FAST_LIB_FILES}
  }
  utl::error FLW 90 "unknown corner $corner, expected SS, TT or FF"
}
