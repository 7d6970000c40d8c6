# Port buffers for scan_en and scan_mode, which port buffering skips because
# they are held by case analysis in functional mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {scan_en scan_mode} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$core yMin] / double($dbu) + 1.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $port] -location [list $x $y] \
    -buffer_name ${port}_port -net_name ${port}_buffered
}

# With STICKY_FLOPS_AT_ISLANDS, the STATUS sticky flops join the register islands
if {[info exists ::env(STICKY_FLOPS_AT_ISLANDS)] && $::env(STICKY_FLOPS_AT_ISLANDS) eq "1"} {
  source [file join [file dirname [info script]] sticky_flops.tcl]
}
