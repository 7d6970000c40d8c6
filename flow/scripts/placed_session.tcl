# Placed block at the slow corner, before the clock tree, for the margins
# script: ideal clocks and wires estimated from placement

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set corner $::env(CORNER)
if {$corner ne "slow"} {
  error "a placed block is read at the slow corner only, not $corner"
}
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set unannotated 0
