# Paths that the release 1.4 fix adds or loads, at one corner: setup at the
# slow corner, hold at the fast one (make SPARES=1 revision1-paths)

source [file join [file dirname [info script]] routed_session.tcl]
if {$unannotated > 0} {
  fail "$unannotated nets with loads have no parasitics in $::env(SPEF)"
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]

# Spares that the fix file uses
set event_flop spare_r1_flop_core1
set sticky_flop spare_r1_flop_core2
set start_tap spare_c2_1_delay_0

# label, then the path's -from, -through and -to; an empty entry is left out
set paths [list \
  "clear, request_data[11] to OVERRUN" [list {u_regs.request_data[11]$_DFFE_PP_/CLK} {} $sticky_flop/D] \
  "clear, request_data[10] to REFUSED" [list {u_regs.request_data[10]$_DFFE_PP_/CLK} {} {u_core_regs.sticky[2]$_SDFF_PP0_/D}] \
  "clear, request_data[9] to GAP" [list {u_regs.request_data[9]$_DFFE_PP_/CLK} {} {u_core_regs.sticky[1]$_SDFF_PP0_/D}] \
  "clear, request_data[8] to SAT" [list {u_regs.request_data[8]$_DFFE_PP_/CLK} {} {u_core_regs.sticky[0]$_SDFF_PP0_/D}] \
  "set, u_frame to the event register" [list {} {} $event_flop/D] \
  "set, event register to OVERRUN" [list $event_flop/CLK {} $sticky_flop/D] \
  "read, OVERRUN to rdata[11]" [list $sticky_flop/CLK {} {u_regs.rdata_reg[11]$_SDFFE_PP0P_/D}] \
  "start_port tap, through its buffer" [list {u_frame.start_port$_DFF_P_/CLK} $start_tap/A {}] \
  "start_port, through the accept gate" [list {u_frame.start_port$_DFF_P_/CLK} u_frame._058320147811_/C {}] \
]

puts "Paths of the fix: $delay delay at the $corner corner on [file tail $::env(CHECK_DB)], parasitics from $::env(SPEF)"
foreach {label ends} $paths {
  lassign $ends from through to
  set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  foreach {option pin} [list -from $from -through $through -to $to] {
    if {$pin eq ""} {
      continue
    }
    set found [get_pins -quiet $pin]
    if {[llength $found] == 0} {
      fail "$label: no pin $pin"
      continue
    }
    lappend options $option $found
  }
  set found [find_timing_paths {*}$options]
  if {[llength $found] == 0} {
    fail "$label: no timed path"
    continue
  }
  set path [lindex $found 0]
  puts [format "Path %s: slack %.1f ps from %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}
puts "revision1_paths: [expr {$failures ? "FAIL" : "ok"}]"
exit [expr {$failures > 0}]
