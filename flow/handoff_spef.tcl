source [file join [file dirname [info script]] handoff_common.tcl]

# READ DESIGN
# Extracted from the final DEF in the same way as sign-off, so that the chip sees the parasitics that the block was
# signed off with.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $RESULTS_DIR/final.def

# CUT RESISTANCE
# Ohms a cut, as sign-off sets them before extraction: the platform's via values, with V9 taken as V8.
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# ASAP7 has one set of extraction rules, so the slow, typical and fast corners share this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $HANDOFF_SPEF
