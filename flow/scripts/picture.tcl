# Layout picture from a DEF, drawn by OpenROAD

read_lef $::env(LIBS_TECH_LEF)
read_lef $::env(LIBS_CELL_LEF)
read_lef $::env(LIBS_EXTRA_LEF)
read_lef $::env(LIBS_MACRO_LEF)
read_def $::env(DEF)

# Cells and pins over the macros, without the supply mesh; a routed layout
# also leaves out its signal wires, so that its clock tree shows
set options {}
set hidden {Nets/Power Nets/Ground}
if {[info exists ::env(HIDE_SIGNALS)]} {
  lappend hidden Nets/Signal
}
foreach option $hidden {
  lappend options -display_option [list $option false]
}
save_image -resolution 0.4 {*}$options $::env(PICTURE)
