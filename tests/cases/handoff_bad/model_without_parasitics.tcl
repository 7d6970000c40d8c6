# A Liberty model of the final layout written without its parasitics, for the Liberty check's own test

foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name cde_engine_ss -cell_name cde_engine $::env(VIEW_OUT)
