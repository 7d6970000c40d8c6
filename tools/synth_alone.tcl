# One unit synthesized alone with the settings of tools/synth.tcl, for the size of a patch
# gatesyn tools/synth_alone.tcl OUT_DIR TOP; libraries and sources come from the environment

lassign $argv out top
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_liberty $::env(LIBS_MACRO)

set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}]

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -content_names
write_netlist -flat $out/$top.v
report_cell_usage -flat > $out/cell_usage.txt
