# INPUTS
set out_dir [lindex $argv 0]
set file_list [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl/files.f"}]
set by_unit 0
set top pimc
foreach option [lrange $argv 2 end] {
  if {$option eq "by_unit"} {
    set by_unit 1
  } elseif {![regexp {^top=(\w+)$} $option -> top]} {
    error "unknown option $option"
  }
}
set_thread_count 4

# LIBRARIES
# LVT comes first and sets the units (ps, fF). SLVT and RVT twins are offered beside it, and the macros'
# Liberty, which is in ns, comes last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef]
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# Flops must have a scan twin (SDFH, SDFL), because layout swaps them after the floorplan; DFFHQx4 and DFFLQx4
# have none. The scan flops themselves are left to that swap, and the fractional-drive cells are barred as the
# platform bars them.
set_dont_use {DFFHQx4_* DFFLQx4_* SDFH* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
read_rtl -top $top {*}$sources

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the sign-off comparison can pair
# them one to one, and so that scan swaps and synchroniser names found by layout scripts stay valid.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# HIERARCHY
# The netlist is flat. A second run keeps the modules, with logic still optimised across their borders, only to
# count cells by unit: the equivalence checker found no relation between the registers of that netlist and the
# RTL within 15 minutes, where it proves the flat one in under a minute.
if {$by_unit} {
  set_keep_hierarchy -all -across
}

# The reset synchroniser keeps its border, so that its test-mode bypass is not merged into the logic that it
# resets, where a consensus term would give rst_n a path around the synchroniser.
set_keep_hierarchy -ports pimc_reset_sync

# MARGIN
# Paths between registers are built 5% longer than the constraints' derate, as room for what placement and
# routing lose.
set_layout_estimate -figures {derate 0.05}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Instantiated clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# The revision ties stay, and their constants are not folded into the logic that reads them, so that a metal
# change of a tie pair changes the value that IDCODE and VERSION report.
set_dont_touch [get_cells -hierarchical *u_tie_*]

# SYNTHESIS
if {$by_unit} {
  synthesize
  write_netlist -flat -paths $out_dir/${top}_by_unit.v
  set units [dict create]
  set netlist [open $out_dir/${top}_by_unit.v]
  foreach line [split [read $netlist] "\n"] {
    if {![regexp {^  [A-Za-z0-9_]+ \\?([^ ]+) +\($} $line -> name]} continue
    # A derivative's top only wraps the canceller, so its units are counted one level down.
    regsub {^u_core\.} $name {} name
    dict incr units [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  }
  close $netlist
  set report [open $out_dir/units.txt w]
  foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %7d" $unit [dict get $units $unit]]
  }
  puts $report [format "%-24s %7d" total [expr [join [dict values $units] +]]]
  close $report
  exit
}
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt

# NETLIST
write_netlist -flat -paths $out_dir/$top.v

# FLAVOURS
set flavours [dict create L 0 R 0 SL 0]
set netlist [open $out_dir/$top.v]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^  [A-Za-z0-9_]+_ASAP7_75t_(SL|L|R) } $line -> flavour]} {
    dict incr flavours $flavour
  }
}
close $netlist
set total [expr [join [dict values $flavours] +]]
set report [open $out_dir/flavours.txt w]
dict for {flavour count} $flavours {
  puts $report [format "%-4s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report
