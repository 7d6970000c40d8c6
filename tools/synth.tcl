# Synthesis of cde_engine for the slow corner, RVT and LVT cells only
# gatesyn tools/synth.tcl OUT_DIR ROTATORS; libraries and sources come from the environment

lassign $argv out rotators
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first because the first library sets the time unit (ps).
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_liberty $::env(LIBS_MACRO)

# Cells kept out of synthesis
# DFFHQx4 has no scan twin, the scan flops are swapped in after the floorplan,
# and the half-size cells are barred in the layout too.
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}]

# Design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Units stay apart, so that every cell carries its unit's name. Their ports
# are flops on both sides, so nothing is lost at the borders.
set_keep_hierarchy -all -min_size 100 -in_place

# Sources
read_rtl -top cde_engine -parameter ROTATORS=$rotators {*}$::env(RTL_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Effort: medium unless SYNTH_EFFORT names another
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -content_names -stages $out/stages
report_results
write_netlist -flat $out/cde_engine.v
write_register_record $out/registers.txt

# Cells per unit
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
