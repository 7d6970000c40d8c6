# Setup, hold and clock-to-output times at every data port, at SS, for the
# Liberty check: of the routed block (PORT_SIDE flat) or of its model (model)

set side $::env(PORT_SIDE)
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}

# The block from its netlist and parasitics, or the model alone in a top
# with the block's own ports, whose buses are rebuilt from the model's bit pins
if {$side eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design cde_engine
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(MODEL_LIB)
  set cell [get_lib_cells -quiet */cde_engine]
  if {[llength $cell] != 1} {
    puts "FAIL liberty: no cell cde_engine in $::env(MODEL_LIB)"
    exit 1
  }
  foreach clock {core_clk cfg_clk} {
    set pin [get_lib_pins -quiet [get_full_name $cell]/$clock]
    if {[llength $pin] != 1 || ![get_property $pin is_clock]} {
      puts "FAIL liberty: the model has no clock pin $clock"
      exit 1
    }
  }
  set ranges {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend ranges $base $bit
      dict set directions $base $direction
    } elseif {![dict exists $ranges $name]} {
      dict set ranges $name {}
      dict set directions $name $direction
    }
  }
  set wrapper [file join $::env(WORK) model_top.v]
  set out [open $wrapper w]
  puts $out "module cde_engine_top ([join [dict keys $ranges] {, }]);"
  dict for {name bits} $ranges {
    set width [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $directions $name] $width$name;"
  }
  puts $out "  cde_engine u_block ([join [lmap name [dict keys $ranges] {string cat .$name ($name)}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design cde_engine_top
}

# Port delays count from the clock at the pins, because the reference pins of
# the mean arrival are inside the block, where the model has none. The clocks
# are propagated once the constraints are read. Both sides keep sign-off's
# derates: the model's checks carry them, and its delay arcs take them here.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    puts "FAIL liberty: [get_name $clock] does not rise at 0, and clock-to-output times are read from 0"
    exit 1
  }
}

# Times in ps, from the worst path of each port and check:
#   input setup: data delay to the register - its clock latency + setup time
#   input hold: its clock latency - data delay + hold time
#   output: clock edge to the port, latest and earliest
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}
set table [open $::env(PORT_TABLE) w]
set unconstrained 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set direction [get_property $port direction]
  foreach {kind delay} {max setup min hold} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $table "$name $direction $kind none"
      incr unconstrained
      continue
    }
    if {$direction eq "input"} {
      set data [expr {[$worst data_arrival_time] - [[[$worst path] start_path] arrival]}]
      set clock [$worst target_clk_delay]
      set margin [$worst margin]
      set value [expr {$kind eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
      set what $delay
    } else {
      set value [$worst data_arrival_time]
      set what [expr {$kind eq "max" ? "late" : "early"}]
    }
    puts $table [format "%s %s %s %s %s %s" $name $direction $what [ps $value] [ps [$worst slack]] \
      [get_full_name [$worst pin]]]
  }
}
close $table
puts "port_timing: $side, [llength [get_ports *]] ports, $unconstrained checks without a path"
