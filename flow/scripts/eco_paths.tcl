# Worst setup (slow corner) or hold (fast corner) slack at the registers that
# the SAT_UNITS ECO changed or added, on a routed database with its extracted
# wires, for the run record's before-and-after table

source [file join [file dirname [info script]] routed_session.tcl]
if {$unannotated > 0} {
  fail "$unannotated nets with loads have no parasitics in $::env(SPEF)"
}

set groups {
  "STATUS sticky bits" {u_core_regs.sticky*}
  "read data 10:0" {u_regs.rdata_reg\[?\]* u_regs.rdata_reg\[10\]*}
  "slave state and responses" {u_regs.state* u_regs.bvalid_reg* u_regs.rvalid_reg* u_regs.s_axi_bresp* u_regs.s_axi_rresp*}
  "requests to the core" {u_regs.request_toggle* u_regs.request_clear* u_regs.request_write* u_regs.request_bin* u_regs.request_data*}
  "SAT_UNITS flags" {u_core_regs.sat_units* u_core_regs.units_clear*}
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts "ECO paths: $delay delay at the $corner corner on [file tail $::env(CHECK_DB)]"
foreach {label patterns} $groups {
  set cells [get_cells -quiet $patterns]
  if {[llength $cells] == 0} {
    puts [format "  %-28s %6s" $label "none"]
    continue
  }
  set pins [get_pins -of_objects $cells -filter "direction == input"]
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no timed path into $label"
    continue
  }
  set path [lindex $paths 0]
  puts [format "  %-28s %4d registers, worst slack %7.1f ps at %s" $label [llength $cells] \
    [get_property $path slack] [get_full_name [$path pin]]]
}
puts "eco_paths: [expr {$failures ? "FAIL" : "ok"}]"
exit [expr {$failures > 0}]
