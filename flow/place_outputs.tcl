# Placed views for sign-off and the equivalence check
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
