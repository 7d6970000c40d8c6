# Generates a bad placed database for the reset path check's own test: the two
# retiming flops of u_core_reset become inverters, which keep the polarity of
# the flops' QN outputs. The core reset then asserts the moment core_rst_n
# falls, as the capture flops clear, and reaches every core register through
# logic, which the check must reject.
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set replaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_core_reset\.aligned\\?\[[01]\\?\]} $name]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set cell [odb::dbInst_create $block $inverter $name]
  [$cell findITerm A] connect $data
  [$cell findITerm Y] connect $output
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  incr replaced
}
if {$replaced != 2} {
  puts "make_bad: $replaced retiming flops of u_core_reset found, not 2"
  exit 1
}
puts "make_bad: u_core_reset's two retiming flops replaced by inverters"
write_db $::env(BAD_DB)
