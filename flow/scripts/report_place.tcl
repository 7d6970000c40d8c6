# Placed timing at the slow corner, with the flow's own parasitic estimate
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_units
puts "Placed timing, slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr count
  }
}
puts "Placed instances (without taps): $count"
report_design_area
