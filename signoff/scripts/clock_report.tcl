# Clock insertion delay and skew at the registers, and SRAM clocks against their input flops, at both corners

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(LIBS_MACRO)] {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# Instance and pin of a timing pin's name
proc split_pin {name} {
  set slash [string last / $name]
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

# The cell that drives an odb net, or the port name
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {none {}}
}

# Early and late arrival of the rising clock edge at a pin. Pin properties
# give the worst over both corners, so the corner's own report is read.
proc arrival {pin corner} {
  with_output_to_variable report {report_arrival -scene $corner $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [list $early $late]
  }
  return {}
}

puts "Clock report on [file tail $::env(CHECK_DB)], times in ps"
foreach corner {slow fast} {
  puts ""
  puts "Corner $corner"
  puts ""

  # Register clock pins by clock: flops and latches apart from the SRAMs
  set macro_pins {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sinks {}
    set unclocked 0
    set tree_nets {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      lassign [split_pin [get_full_name $pin]] inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        fail "register clock pin [get_full_name $pin] is not in the database"
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $pin
        continue
      }
      set times [arrival $pin $corner]
      if {[llength $times] != 2} {
        incr unclocked
        continue
      }
      lappend sinks [lindex $times 1]

      # A tree leaves every large group of sinks on a buffer of its own.
      set net [[$inst findITerm $pin_name] getNet]
      lassign [net_driver $net] kind driver
      if {$corner eq "slow" && ($kind ne "cell" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]])} {
        dict incr tree_nets [$net getName]
      }
    }
    if {$unclocked > 0} {
      fail "$clock_name: $unclocked register clock pins get no arrival"
    }
    if {[llength $sinks] == 0} {
      fail "$clock_name: no register clock pins"
      continue
    }
    set unbuffered 0
    dict for {net count} $tree_nets {
      if {$count > 10} {
        incr unbuffered $count
        fail "$clock_name: net $net clocks $count registers without a tree buffer"
      }
    }
    set sorted [lsort -real $sinks]
    set sum 0.0
    foreach value $sinks {
      set sum [expr {$sum + $value}]
    }
    set minimum [lindex $sorted 0]
    set maximum [lindex $sorted end]
    puts [format "%-8s insertion delay at %5d registers: min %6.1f mean %6.1f max %6.1f, spread %5.1f" \
      $clock_name [llength $sinks] $minimum [expr {$sum / [llength $sinks]}] $maximum [expr {$maximum - $minimum}]]
  }

  # Skew between registers joined by a path
  puts ""
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1

  # SRAM clock pins against the flops that drive their inputs. A positive
  # difference means the SRAM sees the clock after its input flops.
  puts ""
  puts "SRAM clock against its input flops' clocks, as late arrivals, and the hold skew"
  puts "(the SRAM's late arrival less the earliest early arrival of its input flops)"
  puts [format "%-28s %7s %6s %17s %17s %9s" SRAM "clock" flops "flop clocks" "difference" "hold skew"]
  foreach pin $macro_pins {
    lassign [split_pin [get_full_name $pin]] inst_name pin_name
    set inst [$block findInst $inst_name]
    set flops {}
    set others 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $pin_name || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while 1 {
        lassign [net_driver $net] kind driver
        if {$kind ne "cell"} {
          incr others
          break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set net [[$driver findITerm A] getNet]
        } elseif {[string match SDF* $master]} {
          dict set flops [$driver getName] 1
          break
        } else {
          if {![string match TIE* $master]} {
            incr others
          }
          break
        }
      }
    }
    if {[dict size $flops] == 0} {
      fail "$inst_name: no input flops found"
      continue
    }
    set times [arrival $pin $corner]
    if {[llength $times] != 2} {
      fail "$inst_name: clock pin gets no arrival"
      continue
    }
    set macro_late [lindex $times 1]
    set flop_late {}
    set hold_skew -1e9
    foreach flop [dict keys $flops] {
      lassign [arrival [sta::find_pin $flop/CLK] $corner] flop_early late
      lappend flop_late $late
      set hold_skew [expr {max($hold_skew, $macro_late - $flop_early)}]
    }
    set flop_late [lsort -real $flop_late]
    set low [lindex $flop_late 0]
    set high [lindex $flop_late end]
    puts [format "%-28s %7.1f %6d %7.1f to %6.1f %7.1f to %6.1f %9.1f%s" $inst_name $macro_late [dict size $flops] \
      $low $high [expr {$macro_late - $high}] [expr {$macro_late - $low}] $hold_skew \
      [expr {$others > 0 ? " ($others inputs from other logic)" : ""}]]
  }
  if {[llength $macro_pins] != 10} {
    fail "[llength $macro_pins] SRAM clock pins, not 10"
  }
}

if {$failures > 0} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: slow and fast corners reported"
