source [file join [file dirname [info script]] handoff_common.tcl]
read_db $FINAL_DB
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# FAIL FLAGS
# Each collar keeps its macro's result in a register named bist_fail, so the collar is the level of the hierarchy
# that holds one.
set fail_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\.bist_fail(\$|$)} [plain [$inst getName]] -> collar]} {
    dict lappend fail_flops $collar [plain [$inst getName]]
  }
}

# MACROS
# Words and bits come from the macro's pins: the widest address bus and the count of data outputs.
set lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  set buses {}
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
    if {[regexp {^(\w*addr\w*)\[\d+\]$} $pin -> bus]} {
      dict incr buses $bus
    }
  }
  set address_bits [tcl::mathfunc::max 0 {*}[dict values $buses]]

  set collar ""
  set levels [split $name .]
  for {set depth [expr {[llength $levels] - 1}]} {$depth > 0} {incr depth -1} {
    set prefix [join [lrange $levels 0 [expr {$depth - 1}]] .]
    if {[dict exists $fail_flops $prefix]} {
      set collar $prefix
      break
    }
  }
  if {$collar eq ""} {
    utl::error FLW 140 "macro $name has no collar with a bist_fail register above it"
  }
  if {[llength [dict get $fail_flops $collar]] != 1} {
    utl::error FLW 141 "collar $collar holds [llength [dict get $fail_flops $collar]] bist_fail registers"
  }

  set box [$inst getBBox]
  lappend lines [join [list MACRO $name [$master getName] [expr {1 << $address_bits}] $outputs \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$master getWidth]] [microns [$master getHeight]] \
    [$inst getOrient] $collar [lindex [dict get $fail_flops $collar] 0]]]
}

set path $HANDOFF_DIR/work/mbist_macros.txt
file mkdir [file dirname $path]
set file [open $path w]
puts $file [join [lsort $lines] "\n"]
close $file
utl::info FLW 142 "[llength $lines] macros with their collars written to $path"
