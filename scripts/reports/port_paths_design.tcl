foreach lib $::env(PORT_PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_PATHS_NETLIST)
link_design $::env(PORT_PATHS_TOP)
read_spef $::env(PORT_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_PATHS_SDC)
set_propagated_clock [all_clocks]
