# Worst setup paths at the slow corner or hold paths at the fast one, by unit, and the clock trees behind them

# SPEF=placed reads a placed block with estimated wires and ideal clocks, and
# leaves out the clock trees.
set placed [expr {$::env(SPEF) eq "placed"}]
if {$placed} {
  source [file join [file dirname [info script]] placed_session.tcl]
  puts "Margins at the $corner corner on [file tail $::env(CHECK_DB)], wires estimated from placement, ideal clocks"
} else {
  source [file join [file dirname [info script]] routed_session.tcl]
  puts "Margins at the $corner corner on [file tail $::env(CHECK_DB)], parasitics from $::env(SPEF)"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {$unannotated > 0} {
  fail "$unannotated nets with loads have no parasitics in $::env(SPEF)"
}

# Unit and module of a pin: the first and all but the last part of its
# instance name, SRAMs by their bank, ports by their bus
proc unit_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return [list port [regsub {\[\d+\]$} $pin_name {}]]
  }
  set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set parts [split $instance .]
  if {[llength $parts] == 1} {
    return [list top top]
  }
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return [list [lindex $parts 0] "SRAM [join [lrange $parts 0 end-1] /]"]
  }
  return [list [lindex $parts 0] [join [lrange $parts 0 end-1] .]]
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
proc clock_time {pin kind} {
  if {$::placed || $pin eq "" || [$pin is_top_level_port]} {
    return ""
  }
  set clock [clock_pin [$pin instance]]
  if {$clock eq ""} {
    return ""
  }
  set value [get_property $clock arrival_${kind}_rise]
  return [expr {$value eq "" ? "" : double($value)}]
}

# Delay shares of one path, in ps: launch and capture clock from their
# edges, clock to output, cell and wire delay of the data, and its cells
proc path_shares {end side} {
  set points [get_property $end points]
  set launch [clock_time [get_property [lindex $points 0] pin] $side]
  set capture [clock_time [$end pin] [dict get {max min min max} $side]]
  set previous [get_property [lindex $points 0] arrival]
  set start_delay $previous
  if {$launch ne ""} {
    set period [get_property [get_property $end startpoint_clock] period]
    set edge [expr {$period * floor(($previous - $launch + 0.001) / $period)}]
    set start_delay [expr {$previous - $edge - $launch}]
  }
  set cell 0.0
  set wire 0.0
  set logic 0
  set buffers 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $time - $previous}]
      if {[regexp {^(BUF|HB|INV)} [get_property [$pin instance] ref_name]]} {
        incr buffers
      } else {
        incr logic
      }
    } else {
      set wire [expr {$wire + $time - $previous}]
    }
    set previous $time
  }
  set skew [expr {$launch eq "" || $capture eq "" ? 0.0 : $capture - $launch}]
  return [dict create launch $launch capture $capture skew $skew start_delay $start_delay cell $cell wire $wire \
    logic $logic buffers $buffers library [expr {[$end margin] * 1e12}] crpr [expr {abs([$end crpr]) * 1e12}]]
}

# Worst paths of the corner's check, one an endpoint
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set class_count 1000
set rows {}
foreach end [find_timing_paths -path_delay $side -group_path_count $class_count -endpoint_path_count 1 -sort_by_slack] {
  lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] \
    [path_shares $end $side]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$class_count - 1}]]
if {[llength $rows] < 10} {
  fail "only [llength $rows] $check paths read"
}

set worst_count 10
set worst [lrange $rows 0 [expr {$worst_count - 1}]]

# Table of paths: clocks from their edges, skew is capture less launch,
# start is clock to output, lib the setup or hold time, logic the cells
# beside the buffers and inverters
proc print_paths {title rows} {
  puts ""
  puts "$title (ps)"
  puts [format "%3s %7s %7s %7s %6s %6s %6s %6s %6s %5s %6s  %s" "" slack launch capture skew start cells wire lib crpr logic "start and end module"]
  set index 0
  foreach row $rows {
    lassign $row slack start endpoint shares
    incr index
    set launch [dict get $shares launch]
    set capture [dict get $shares capture]
    puts [format "%3d %+7.1f %7s %7s %+6.1f %6.1f %6.1f %6.1f %6.1f %5.1f %3d+%-2d  %s" $index $slack \
      [expr {$launch eq "" ? "port" : [format %.1f $launch]}] [expr {$capture eq "" ? "port" : [format %.1f $capture]}] \
      {*}[lmap key {skew start_delay cell wire library crpr logic buffers} { dict get $shares $key }] [lindex [unit_of $start] 1]]
    puts [format "%78s -> %s" "" [lindex [unit_of $endpoint] 1]]
    puts [format "%81s %s" "" $endpoint]
  }
}
print_paths "The $worst_count worst $check paths at the $corner corner" $worst

# Hold is mostly set by scan hops, whose flop output runs straight to the
# next flop's scan input, so the worst paths to other pins are listed too.
if {$check eq "hold"} {
  set functional [lmap row $rows { if {[string match */SI [lindex $row 2]]} continue; set row }]
  print_paths "The $worst_count worst hold paths to pins other than scan inputs" [lrange $functional 0 [expr {$worst_count - 1}]]
}

# Classes by start and end unit over the worst endpoints. The clock column
# is what the clocks give the slack: skew and the pessimism removed.
puts ""
puts "Classes of the $class_count worst $check endpoints at the $corner corner, by start and end unit (means in ps)"
puts [format "%-36s %5s %5s %7s %7s %6s %6s %6s %6s" class paths scan worst median logic cells wire clock]
set classes {}
foreach row $rows {
  lassign $row slack start endpoint shares
  dict lappend classes "[lindex [unit_of $start] 0] -> [lindex [unit_of $endpoint] 0]" [list $slack $shares [string match */SI $endpoint]]
}
set sign [expr {$check eq "setup" ? 1 : -1}]
dict for {class members} $classes {
  set slacks [lsort -real [lmap member $members { lindex $member 0 }]]
  set total [llength $members]
  foreach key {logic cell wire} {
    set $key [expr {[tcl::mathop::+ {*}[lmap member $members { dict get [lindex $member 1] $key }]] / double($total)}]
  }
  set clock [expr {[tcl::mathop::+ {*}[lmap member $members {
    expr {$sign * [dict get [lindex $member 1] skew] + [dict get [lindex $member 1] crpr]}
  }]] / double($total)}]
  set scan [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]]
  puts [format "%-36s %5d %5d %+7.1f %+7.1f %6.1f %6.1f %6.1f %+6.1f" $class $total $scan [lindex $slacks 0] \
    [lindex $slacks [expr {$total / 2}]] $logic $cell $wire $clock]
}

# Worst endpoint of each class, and the register group it belongs to
puts ""
puts "Worst endpoint of each class"
set shown {}
foreach row $rows {
  lassign $row slack start endpoint
  set class "[lindex [unit_of $start] 0] -> [lindex [unit_of $endpoint] 0]"
  if {[dict exists $shown $class]} {
    continue
  }
  dict set shown $class 1
  puts [format "  %-36s %+7.1f  %s -> %s" $class $slack $start $endpoint]
}

# Clock trees
# Each tree is walked from its port through buffers, inverters and clock
# gates. Arrivals of the rising edge are taken midway between early and
# late, as sign-off takes its sink latencies.
proc arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {$early eq "" || $late eq "" ? "" : ($early + $late) / 2.0}]
}

proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
  }
  return $lengths
}

foreach clock_name [expr {$placed ? {} : {core_clk cfg_clk}}] {
  set port [$block findBTerm $clock_name]
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set cells {}
  set sinks {}
  set queue [list [list [$port getNet] 0 "" ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level gate driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)) / double($units)}]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set out_net [[$inst findITerm $output] getNet]
        if {$out_net eq "NULL"} {
          fail "clock cell $name drives nothing"
          continue
        }
        set input_pin "$name/[[$iterm getMTerm] getName]"
        set fanout [llength [lmap load [$out_net getITerms] { if {![$load isInputSignal]} continue; set load }]]
        dict set cells $name [dict create level [expr {$level + 1}] master $master fanout $fanout distance $distance \
          input [arrival $input_pin] output [arrival $name/$output] net $out_net driver $driver \
          macros [llength [lmap load [$out_net getITerms] { if {![[[$load getInst] getMaster] isBlock]} continue; set load }]]]
        lappend queue [list $out_net [expr {$level + 1}] [expr {[string match ICG* $master] ? $name : $gate}] $name]
      } else {
        set pin "$name/[[$iterm getMTerm] getName]"
        set time [arrival $pin]
        if {$time eq ""} {
          fail "sink $pin of $clock_name has no arrival"
          continue
        }
        dict set sinks $pin [dict create level $level gate $gate driver $driver distance $distance time $time \
          macro [[$inst getMaster] isBlock] unit [lindex [unit_of $pin] 0]]
      }
    }
  }
  if {[dict size $sinks] == 0} {
    fail "$clock_name reaches no sink"
    continue
  }

  # Sink arrivals of flops and latches, SRAMs apart
  set flop_times [lmap {pin sink} $sinks { if {[dict get $sink macro]} continue; dict get $sink time }]
  set sorted [lsort -real $flop_times]
  set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
  puts ""
  puts [format "%s at the %s corner: %d register sinks, arrival min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $clock_name $corner [llength $flop_times] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  set step 10
  set bins {}
  foreach time $flop_times {
    dict incr bins [expr {int(floor($time / $step)) * $step}]
  }
  puts "  sinks by arrival: [join [lmap bin [lsort -integer [dict keys $bins]] { format {%d-%d: %d} $bin [expr {$bin + $step}] [dict get $bins $bin] }] {, }]"

  # Levels
  set split [llength [lmap name [dict keys $cells] { if {![string match *_split* $name]} continue; set name }]]
  puts "  $split buffers from the split of clock gate fan-out"
  puts [format "  %5s %5s %-34s %15s %15s %13s %13s %s" level cells masters "fanout" "from port (um)" "cell mean/max" "wire mean/max" "wire by layer (um)"]
  set levels {}
  dict for {name cell} $cells {
    dict lappend levels [dict get $cell level] $name
  }
  foreach level [lsort -integer [dict keys $levels]] {
    set names [dict get $levels $level]
    set masters {}
    set fanouts {}
    set distances {}
    set cell_delays {}
    set wire_delays {}
    set layers {}
    foreach name $names {
      set cell [dict get $cells $name]
      dict incr masters [regsub {_ASAP7_75t_.$} [dict get $cell master] {}]
      lappend fanouts [dict get $cell fanout]
      lappend distances [dict get $cell distance]
      if {[dict get $cell input] ne "" && [dict get $cell output] ne ""} {
        lappend cell_delays [expr {[dict get $cell output] - [dict get $cell input]}]
      }
      set driver [dict get $cell driver]
      set upstream [expr {$driver eq "" ? 0.0 : [dict get $cells $driver output]}]
      if {$driver ne "" && [dict get $cell input] ne "" && $upstream ne ""} {
        lappend wire_delays [expr {[dict get $cell input] - $upstream}]
      }
      dict for {layer length} [layer_lengths [dict get $cell net]] {
        dict incr layers $layer $length
      }
    }
    set fanouts [lsort -integer $fanouts]
    set distances [lsort -real $distances]
    set cell_text [expr {[llength $cell_delays] ? [format "%5.1f / %5.1f" [expr {[tcl::mathop::+ {*}$cell_delays] / [llength $cell_delays]}] [tcl::mathfunc::max {*}$cell_delays]] : "-"}]
    set wire_text [expr {[llength $wire_delays] ? [format "%5.1f / %5.1f" [expr {[tcl::mathop::+ {*}$wire_delays] / [llength $wire_delays]}] [tcl::mathfunc::max {*}$wire_delays]] : "-"}]
    puts [format "  %5d %5d %-34s %4d to %-4d %5.0f to %5.0f %13s %13s %s" $level [llength $names] \
      [join [lmap {master count} $masters { format %s:%d $master $count }] " "] \
      [lindex $fanouts 0] [lindex $fanouts end] [lindex $distances 0] [lindex $distances end] $cell_text $wire_text \
      [join [lmap layer [lsort [dict keys $layers]] { format %s:%.0f $layer [expr {[dict get $layers $layer] / double($units)}] }] " "]]
  }

  # Sink groups by unit and clock gate
  puts [format "  %-32s %6s %7s %7s %7s %7s %9s" "unit and gate" sinks levels min mean max "from port"]
  set groups {}
  dict for {pin sink} $sinks {
    set key "[dict get $sink unit] [expr {[dict get $sink macro] ? {SRAM} : {}}] [expr {[dict get $sink gate] eq {} ? {ungated} : [dict get $sink gate]}]"
    dict lappend groups [regsub -all { +} $key { }] $pin
  }
  foreach key [lsort [dict keys $groups]] {
    set pins [dict get $groups $key]
    set times [lsort -real [lmap pin $pins { dict get $sinks $pin time }]]
    set depths [lsort -integer [lmap pin $pins { dict get $sinks $pin level }]]
    set distance [expr {[tcl::mathop::+ {*}[lmap pin $pins { dict get $sinks $pin distance }]] / [llength $pins]}]
    puts [format "  %-32s %6d %3d-%-3d %7.1f %7.1f %7.1f %9.0f" $key [llength $pins] [lindex $depths 0] [lindex $depths end] \
      [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] $distance]
  }

  # Leaves well after the mean, and what loads the net above them
  set late {}
  dict for {pin sink} $sinks {
    if {![dict get $sink macro] && [dict get $sink time] > $mean + 25.0} {
      dict lappend late [dict get $sink driver] [dict get $sink time]
    }
  }
  if {[dict size $late] > 0} {
    puts "  leaves whose registers see the clock over 25 ps after the mean:"
    puts [format "    %-36s %5s %7s %8s %8s %-36s %6s %s" leaf sinks latest input slew above "loads" SRAMs]
  }
  dict for {leaf times} $late {
    set cell [dict get $cells $leaf]
    set above [dict get $cell driver]
    set above_text "port"
    set above_loads 0
    set above_macros 0
    if {$above ne ""} {
      set above_cell [dict get $cells $above]
      set above_text $above
      set above_loads [dict get $above_cell fanout]
      set above_macros [dict get $above_cell macros]
    }
    set input_pin [expr {[string match ICG* [dict get $cell master]] ? "$leaf/CLK" : "$leaf/A"}]
    puts [format "    %-36s %5d %7.1f %8.1f %8.1f %-36s %6d %d" $leaf [llength $times] [tcl::mathfunc::max {*}$times] \
      [dict get $cell input] [get_property [sta::find_pin $input_pin] slew_max_rise] $above_text $above_loads $above_macros]
  }

  # SRAM clock pins against the mean of the registers
  dict for {pin sink} $sinks {
    if {[dict get $sink macro]} {
      set driver [dict get $sink driver]
      puts [format "  SRAM %-34s level %d under %s, arrival %.1f ps (%+.1f from the mean), net beside %d other loads" \
        $pin [dict get $sink level] $driver [dict get $sink time] [expr {[dict get $sink time] - $mean}] \
        [expr {[dict get [dict get $cells $driver] fanout] - 1}]]
    }
  }
}

# Port flops against the mean arrival
# The port budgets count from the mean clock arrival at the registers, so a
# port flop's distance from it is spent from the pin budget.
if {!$placed} {
  set mean [mean_clock_arrival core_clk $corner]
  set port_clocks [concat \
    [get_pins -of_objects [get_cells -of_objects [get_fanout -from [get_ports {in_valid in_start in_sample[*]}] -endpoints_only -flat]] -filter "name == CLK"] \
    [get_pins -of_objects [get_cells -of_objects [get_fanin -to [get_ports {in_accept out_valid out_start out_sample[*]}] -startpoints_only -flat]] -filter "name == CLK"]]
  set offsets {}
  foreach pin $port_clocks {
    set time [arrival [get_full_name $pin]]
    if {$time eq ""} {
      fail "port flop clock pin [get_full_name $pin] has no arrival"
      continue
    }
    lappend offsets [list [expr {$time - $mean}] [get_full_name $pin]]
  }
  if {[llength $offsets] == 0} {
    fail "no port flops found"
  } else {
    set offsets [lsort -real -index 0 $offsets]
    puts ""
    puts [format "Port flops at the %s corner: %d, from %+.1f ps (%s) to %+.1f ps (%s) against the mean arrival of %.1f ps" \
      $corner [llength $offsets] [lindex $offsets 0 0] [lindex $offsets 0 1] [lindex $offsets end 0] [lindex $offsets end 1] $mean]
  }
}

# Slack of the worst paths without derates, last, since the derates stay off
unset_timing_derate
set plain {}
foreach row $worst {
  lassign $row slack start endpoint
  set from [expr {[string first / $start] < 0 ? [get_ports $start] : [sta::find_instance [string range $start 0 [expr {[string last / $start] - 1}]]]}]
  set to [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [sta::find_pin $endpoint]}]
  set path [lindex [find_timing_paths -from $from -to $to -path_delay $side] 0]
  if {$path eq ""} {
    fail "no path from $start to $endpoint without derates"
    lappend plain ""
    continue
  }
  lappend plain [expr {[get_property $path slack] - $slack}]
}
puts ""
puts "Derates' share of the $worst_count worst $check paths: slack without derates less slack"
foreach row $worst share $plain {
  lassign $row slack start endpoint
  puts [format "  %+7.1f %7s  %s" $slack [expr {$share eq "" ? "-" : [format %+.1f $share]}] $endpoint]
}

if {$failures > 0} {
  puts "margins: $failures failures"
  exit 1
}
puts "margins: $corner corner read"
