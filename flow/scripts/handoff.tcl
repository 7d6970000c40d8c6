# Hand-off views of the final layout: abstract LEF and a Liberty model at the slow corner

# One corner in the session, so the model gets the slow corner's delays alone
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

report_worst_slack -max -digits 1
write_timing_model -library_name cde_engine_ss -cell_name cde_engine $::env(HANDOFF)/cde_engine_ss.lib
write_abstract_lef $::env(HANDOFF)/cde_engine.lef
