# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows and drop to M5 through stacked vias, then M6 and M7 mesh, and the wide M8 and
# M9 straps take the bump current over the whole block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING -pitch $PDN_M5_PITCH \
  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING -pitch $PDN_M6_PITCH \
  -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING -pitch $PDN_M7_PITCH \
  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -spacing $PDN_M8_SPACING -pitch $PDN_M8_PITCH \
  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -spacing $PDN_M9_SPACING -pitch $PDN_M9_PITCH \
  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_V8_CUT_PITCH

# MACRO GRID
# The macros' supply pins are horizontal M4 bars, so M5 straps cross each macro and join the M6 mesh above.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo [list $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO] -default
add_pdn_stripe -grid macros -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_MACRO_M5_PITCH -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
