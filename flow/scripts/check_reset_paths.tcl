# Reset pins reach no running register directly
#
# Each reset pin may reach only its own synchronizer: the clear pins of the two
# capture flops, the first retiming flop's D (through the capture flop), and,
# for cfg_rst_n, the AXI ready, valid and rdata outputs through their AND
# gates. Every other register takes its reset from the retiming flops, so its
# reset asserts and releases on a clock edge, on a timed path. The netlist is
# timed in functional mode (scan_mode held at 0), with paths through the
# flops' clear arcs, and every path from each reset pin is listed by endpoint.
# An endpoint on a flop, latch, clock gate or SRAM outside the synchronizer,
# or at any other output, fails. Endpoints on logic gates are where case
# analysis stops a path (the scan bypass muxes); they are counted, not judged.
# A pin with no path into its synchronizer fails too, since the search then
# proved nothing.
#
# Environment: CHECK_DB (a placed or later database), SDC, LIBS_SS, LIBS_MACRO

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC)
set sta_preset_clear_arcs_enabled 1

# cells whose inputs are judged
set judged [dict create]
foreach cell [all_registers -cells] {
  dict set judged [get_full_name $cell] 1
}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]] || [string match fakeram* [get_property $cell ref_name]]} {
    dict set judged [get_full_name $cell] 1
  }
}

# pin name -> {synchronizer instance prefix, output ports allowed}
set allowed {
  core_rst_n {u_core_reset {}}
  cfg_rst_n {u_cfg_reset {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid s_axi_rdata*}}
}

dict for {port rule} $allowed {
  lassign $rule prefix outputs
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  set bad 0
  set stopped 0
  set inside 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    incr count
    set ok 0
    if {[get_property $pin is_port]} {
      foreach pattern $outputs {
        if {[string match $pattern $name]} {
          set ok 1
        }
      }
    } else {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[string match "${prefix}.*" $inst] || [string match "${prefix}/*" $inst]} {
        set ok 1
        incr inside
      } elseif {![dict exists $judged $inst]} {
        set ok 1
        incr stopped
      }
    }
    if {!$ok} {
      incr bad
      if {$bad <= 10} {
        fail "$port reaches $name without passing its synchronizer's retiming flops"
      }
    }
  }
  if {$bad > 10} {
    fail "$port reaches [expr {$bad - 10}] more endpoints the same way"
  }
  if {$inside == 0} {
    fail "no timing path from $port into its synchronizer, so nothing was checked"
  }
  puts "reset_paths: $port reaches $count endpoints: $inside in its synchronizer,\
    [expr {$count - $bad - $inside - $stopped}] AXI outputs, $stopped logic gate inputs stopped by case analysis, $bad elsewhere"
}

if {$failures > 0} {
  puts "reset_paths: $failures failures"
  exit 1
}
puts "reset_paths: ok, both reset pins reach only their synchronizers"
exit 0
