#!/usr/bin/env tclsh
# Liberty model against flat timing of the routed block, port group by port group
#   tclsh check_liberty.tcl FLAT_TABLE MODEL_TABLE REPORT
# The tables come from port_timing.tcl, one line a port and check.

lassign $argv flat_table model_table report

# A model that is optimistic hides a miss at the chip, so it may be off by
# little. One that is pessimistic only costs the chip margin.
set optimistic_limit 5.0
set pessimistic_limit 5.0

# Pessimism explained port by port: base names, check, limit in ps, reason
set explained_seen {}
set explained {
  {s_axi_araddr s_axi_wdata s_axi_awaddr s_axi_wstrb s_axi_awvalid s_axi_wvalid} hold 25.0
  "these inputs pass the A2 input of an AO32 gate (the AXI valids since release 1.6, on their way to serving_write), to which the model writer's timer gives 8 to 17 ps less delay than OpenSTA, so the model asks for more hold than the block needs"
  {s_axi_arvalid s_axi_awvalid s_axi_wvalid s_axi_bready} setup 10.0
  "these inputs reach the AXI state register through the A1 input of an OA331 gate, to which the model writer's timer gives about 5.6 ps more delay than OpenSTA, so the model asks for more setup than the block needs"
}

set groups {
  {in_sample in_sample input}
  {{in_valid, in_start} {in_valid in_start} input}
  {in_accept in_accept output}
  {out_* {out_*} output}
  {{s_axi_* inputs} {s_axi_*} input}
  {{s_axi_* outputs} {s_axi_*} output}
  {scan_* {scan_in scan_out} {input output}}
}

# Ports left out, with the reason; patterns match the name without its bit
set left_out {
  core_rst_n "timed by set_max_delay from the pin, which the model turns into a recovery arc"
  cfg_rst_n "timed by set_max_delay from the pin, which the model turns into a recovery arc"
  scan_en "held at 0 in functional mode"
  scan_mode "held at 0 in functional mode"
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc read_table {path} {
  set rows {}
  set input [open $path r]
  foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set words [split [regsub -all {\s+} [string trim $line] " "]]
    lassign $words port direction check value
    if {$check eq "max" || $check eq "min"} {
      if {$value ne "none"} {
        fail "$path: unreadable line '$line'"
      }
      dict set rows $port $check none
      dict set rows $port direction $direction
      continue
    }
    if {[llength $words] < 4 || ![string is double -strict $value]} {
      fail "$path: unreadable line '$line'"
      continue
    }
    dict set rows $port $check $value
    dict set rows $port direction $direction
  }
  close $input
  return $rows
}

set flat [read_table $flat_table]
set model [read_table $model_table]
if {![dict size $flat] || ![dict size $model]} {
  fail "no ports in $flat_table or $model_table"
}

# Same ports, same directions
foreach port [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  if {![dict exists $flat $port]} {
    fail "$port is in the model but not in the block"
  } elseif {![dict exists $model $port]} {
    fail "$port of the block is missing from the model"
  } elseif {[dict get $flat $port direction] ne [dict get $model $port direction]} {
    fail "$port is an [dict get $flat $port direction] of the block and an [dict get $model $port direction] of the model"
  }
}

# Model less flat, signed so that a positive error is pessimistic: setup,
# hold and the late clock-to-output are pessimistic when larger, the early
# clock-to-output when smaller.
set lines {}
set grouped {}
foreach group $groups {
  lassign $group label patterns directions
  foreach check {setup hold late early} {
    set direction [expr {$check in {setup hold} ? "input" : "output"}]
    if {$direction ni $directions} {
      continue
    }
    set ports 0
    set flat_values {}
    set worst_optimistic 0.0
    set worst_pessimistic 0.0
    set optimistic_port ""
    set pessimistic_port ""
    dict for {port row} $flat {
      if {[dict get $row direction] ne $direction} {
        continue
      }
      set base [regsub {\[\d+\]$} $port ""]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $base]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      dict set grouped $port 1
      incr ports
      if {![dict exists $row $check] || ![dict exists $model $port $check]} {
        fail "$label: $port has no $check time in both (block: [expr {[dict exists $row $check] ? [dict get $row $check] : "none"}])"
        continue
      }
      set block_value [dict get $row $check]
      set model_value [dict get $model $port $check]
      lappend flat_values $block_value
      set error [expr {$check eq "early" ? $block_value - $model_value : $model_value - $block_value}]
      if {$error < $worst_optimistic} {
        set worst_optimistic $error
        set optimistic_port $port
      }
      if {$error > $worst_pessimistic} {
        set worst_pessimistic $error
        set pessimistic_port $port
      }
      if {$error < -$optimistic_limit} {
        fail "$label: $check of $port is [format %.1f [expr {-$error}]] ps optimistic (block $block_value, model $model_value)"
      } elseif {$error > $pessimistic_limit} {
        set allowed 0
        foreach {bases explained_check limit reason} $explained {
          if {$base in $bases && $check eq $explained_check && $error <= $limit} {
            set allowed 1
            dict lappend explained_seen "$bases $check" $error
          }
        }
        if {!$allowed} {
          fail "$label: $check of $port is [format %.1f $error] ps pessimistic (block $block_value, model $model_value)"
        }
      }
    }
    if {!$ports} {
      fail "$label: no $direction port in the block"
      continue
    }
    set range [expr {[llength $flat_values] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$flat_values] [tcl::mathfunc::max {*}$flat_values]] : "-"}]
    lappend lines [list $label $check $ports $range \
      [expr {$optimistic_port eq "" ? "none" : [format "%.1f %s" [expr {-$worst_optimistic}] $optimistic_port]}] \
      [expr {$pessimistic_port eq "" ? "none" : [format "%.1f %s" $worst_pessimistic $pessimistic_port]}]]
  }
}

set skipped {}
dict for {port row} $flat {
  if {[dict exists $grouped $port]} {
    continue
  }
  if {[dict exists $left_out $port]} {
    lappend skipped "$port, [dict get $left_out $port]"
    continue
  }
  fail "$port is in no port group"
}

# Report
set out [open $report w]
set header [format "%-22s %-13s %5s  %-18s  %-28s  %s" "Ports" "Check" "Count" "Block (ps)" "Worst optimism (ps)" "Worst pessimism (ps)"]
foreach channel [list stdout $out] {
  puts $channel "Liberty model against flat timing at SS, limits: $optimistic_limit ps optimistic, $pessimistic_limit ps pessimistic"
  puts $channel $header
  foreach line $lines {
    puts $channel [format "%-22s %-13s %5s  %-18s  %-28s  %s" {*}$line]
  }
  foreach line $skipped {
    puts $channel "not compared: $line"
  }
  foreach {bases explained_check limit reason} $explained {
    set key "$bases $explained_check"
    if {[dict exists $explained_seen $key]} {
      set errors [dict get $explained_seen $key]
      puts $channel [format "explained: %d %s checks of %s are %.1f to %.1f ps pessimistic, within %.1f ps, because %s" \
        [llength $errors] $explained_check [join $bases ", "] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $limit $reason]
    }
  }
  foreach failure $failures {
    puts $channel "FAIL liberty: $failure"
  }
  if {![llength $failures]} {
    puts $channel "liberty: every port group within the limits"
  }
}
close $out
exit [expr {[llength $failures] ? 1 : 0}]
