# Instances of a layout database counted by master, with each master's area

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts {}
set areas {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $counts $name]} {
    dict set areas $name [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict set kinds $name [expr {[$master isBlock] ? "macro" : [$master getType]}]
  }
  dict incr counts $name
}

set out [open $::env(MASTERS_OUT) w]
dict for {name count} $counts {
  puts $out [format "%s %d %.6f %s" $name $count [dict get $areas $name] [dict get $kinds $name]]
}
close $out

# Instance names, for tables that count some instances apart
if {[info exists ::env(INSTANCES_OUT)]} {
  set out [open $::env(INSTANCES_OUT) w]
  foreach inst [$block getInsts] {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
  }
  close $out
}
puts "cell_masters: [dict size $counts] masters, [llength [$block getInsts]] instances"
