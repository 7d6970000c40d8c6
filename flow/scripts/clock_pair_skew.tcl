# Skew between the core_clk and cfg_clk pins that the paths between the two clocks tolerate, at one corner

source [file join [file dirname [info script]] routed_session.tcl]
puts "Clock pair at the $corner corner on [file tail $::env(CHECK_DB)], parasitics from $::env(SPEF)"
puts "Times in ps. Launch and capture are the clock arrivals at the two registers from their edges, late or early as the check takes them."
if {$unannotated > 0} {
  fail "$unannotated nets with loads have no parasitics in $::env(SPEF)"
}

# Register clock pin of an instance
proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Clock arrival at a register from its rising edge, late (max) or early (min)
proc clock_time {instance kind} {
  set pin [clock_pin $instance]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_${kind}_rise]
  return [expr {$value eq "" ? "" : double($value)}]
}

# Path ends from one clock to the other, with the clock arrivals at both
# registers as the check takes them. Port paths and scan inputs of flops are
# kept apart: the former count from the other clock's mean arrival, and the
# latter carry data only in shift mode.
proc crossing {launch capture side} {
  set functional {}
  set ports {}
  set scan {}
  set other [dict get {max min min max} $side]
  foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $end startpoint]
    set pin [$end pin]
    set row [list [get_property $end slack] [get_full_name $start] [get_full_name $pin] [$end check_role]]
    if {[$start is_top_level_port] || [$pin is_top_level_port]} {
      lappend ports $row
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan $row
    } else {
      lappend functional [concat $row [list [clock_time [$start instance] $side] [clock_time [$pin instance] $other]]]
    }
  }
  return [list [lsort -real -index 0 $functional] [lsort -real -index 0 $ports] [lsort -real -index 0 $scan]]
}

# Both directions, setup and hold
set limits {}
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  foreach {side check} {max setup min hold} {
    lassign [crossing $launch $capture $side] functional ports scan
    puts ""
    puts [format "%s to %s, %s: %d register endpoints (%d port paths and %d scan inputs left out)" \
      $launch $capture $check [llength $functional] [llength $ports] [llength $scan]]
    foreach {label rows} [list "port paths" $ports "scan inputs" $scan] {
      if {[llength $rows] > 0} {
        lassign [lindex $rows 0] slack start end
        puts [format "  worst of the %s: %+.1f ps, %s to %s" $label $slack $start $end]
      }
    }
    if {[llength $functional] == 0} {
      fail "no register path from $launch to $capture for $check"
      continue
    }
    puts [format "  %8s %8s %8s  %-8s %s" slack launch capture check "start and end"]
    foreach row [lrange $functional 0 4] {
      lassign $row slack start end role launch_time capture_time
      if {$launch_time eq "" || $capture_time eq ""} {
        fail "$start to $end: no clock arrival at a register"
        continue
      }
      puts [format "  %+8.1f %8.1f %8.1f  %-8s %s" $slack $launch_time $capture_time $role $start]
      puts [format "  %35s -> %s" "" $end]
    }

    # cfg_clk later at its pin widens core_clk to cfg_clk setup and
    # cfg_clk to core_clk hold, and narrows the other two by as much.
    set worst [lindex $functional 0]
    set way [expr {($launch eq "core_clk") == ($check eq "hold") ? "later" : "earlier"}]
    dict set limits "$launch $capture $check" [list $way [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
  }
}

# A source latency on cfg_clk moves every crossing path by as much.
# Each limit is set as a latency in turn, and the limiting paths must then
# read zero slack.
puts ""
puts "Source latency on cfg_clk at each limit"
dict for {key limit} $limits {
  lassign $key launch capture check
  lassign $limit way slack
  set latency [expr {$way eq "later" ? $slack : -$slack}]
  set_clock_latency -source $latency [get_clocks cfg_clk]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set shifted [lindex [lindex [crossing $launch $capture $side] 0] 0 0]
  puts [format "  %+7.1f ps: %s to %s %s slack %+.1f ps" $latency $launch $capture $check $shifted]
  if {abs($shifted) > 0.1} {
    fail [format "a source latency of %.1f ps left %s to %s %s at %.1f ps, not 0" $latency $launch $capture $check $shifted]
  }
}
set_clock_latency -source 0 [get_clocks cfg_clk]

if {$failures > 0} {
  puts "clock_pair_skew: $failures failures"
  exit 1
}

# This corner's limits; the other corner's file, once there, gives the tolerance
file mkdir $::env(OUT)
set saved [open $::env(OUT)/$corner.txt w]
dict for {key limit} $limits {
  puts $saved [list $corner {*}$key {*}$limit]
}
close $saved

set other [dict get {slow fast fast slow} $corner]
if {[file exists $::env(OUT)/$other.txt]} {
  set rows {}
  foreach name [list $::env(OUT)/slow.txt $::env(OUT)/fast.txt] {
    set file [open $name]
    foreach line [split [string trim [read $file]] "\n"] {
      lappend rows $line
    }
    close $file
  }
  puts ""
  puts "Skew between the clock pins that the crossing paths tolerate, at both corners"
  foreach way {later earlier} {
    set binding [lindex [lsort -real -index 5 [lsearch -all -inline -index 4 $rows $way]] 0]
    lassign $binding bound_corner launch capture check - slack start end
    puts [format "clock_pair_skew: cfg_clk may reach its pin up to %.1f ps %s than core_clk (%s to %s %s at %s: %s -> %s)" \
      $slack $way $launch $capture $check $bound_corner $start $end]
    if {[info exists ::env(MIN_SKEW)] && $slack < $::env(MIN_SKEW)} {
      fail [format "cfg_clk %s: %.1f ps is under %s ps" $way $slack $::env(MIN_SKEW)]
    }
  }
}

if {$failures > 0} {
  puts "clock_pair_skew: $failures failures"
  exit 1
}
puts "clock_pair_skew: $corner corner read"
