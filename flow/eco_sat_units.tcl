# SAT_UNITS as an ECO on the routed 1.0 database: eight flags by unit, their
# set and clear logic, the read data and the decode of 0x0020, and ID 1.1

define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(LIBS_MACRO)] {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE)

set pair_hold [expr {8 + $::env(CLOCK_PAIR_SKEW)}]
set_clock_uncertainty -hold $pair_hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold $pair_hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

set db [ord::get_db]
set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc stop {message} {
  puts "ECO STOP: $message"
  exit 1
}

# Registers by their RTL names, with synthesis's suffix taken off. The
# database keeps bus brackets escaped, and new names follow it.
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    stop "register $name is missing"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_net {name} {
  return [pin_net [register $name] QN]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [master_name $inst]]
}

proc inst_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The eight unit flags, in SAT_UNITS bit order, and the STATUS sticky flops
set units {u_fft_col u_twiddle u_fft_row u_response u_ifft_row u_twiddle_conj u_ifft_col u_output}
set flags {}
foreach unit $units {
  lappend flags [register $unit.sat]
}
set sticky {}
foreach bit {0 1 2} {
  lappend sticky [register u_core_regs.sticky\[$bit\]]
}
puts "Found the eight unit flags and the three STATUS sticky flops"

# Clock of the new flags: the leaf of the sticky flops, which must reach
# core_clk through buffers and inverters only, because a gated leaf stops
# while the engine is idle, just when firmware clears the bits.
set clock_net [pin_net [lindex $sticky 0] CLK]
set net $clock_net
set path [$net getName]
while {[llength [$net getBTerms]] == 0} {
  set source [driver $net]
  if {$source eq "NULL"} {
    stop "the clock net [$net getName] has no driver"
  }
  set cell [$source getInst]
  if {![is_buffer $cell] && ![is_inverter $cell] && ![regexp {^CLK(BUF|INV)} [master_name $cell]]} {
    stop "clock gate or logic [$cell getName] ([master_name $cell]) between the sticky flops' leaf and core_clk: $path"
  }
  set net [pin_net $cell A]
  lappend path [$net getName]
}
if {[[lindex [$net getBTerms] 0] getName] ne "core_clk"} {
  stop "the sticky flops' leaf comes from [[lindex [$net getBTerms] 0] getName], not core_clk"
}
puts "Clock of the flags: [$clock_net getName], [llength $path] nets up to core_clk, no clock gate"

# The 1.0 layout is frozen: every instance stays where it is, and before any
# placement or repair every 1.0 cell and net is made don't-touch.
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [regexp {^(FILLER|DECAP)} [master_name $inst]]]
  $inst setPlacementStatus LOCKED
}

# Pins and places of every net before the edits, to find the nets to reroute
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set shapes_before [net_shapes $block]
global_route -start_incremental

# New cells and nets
set new_cells {}
set new_nets {}

proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block [escaped $name]]
  lappend new_nets $net
  return $net
}

# Cells of logic take their output net's name with _gate, because a cell and
# a net of one name break netlist readers. Flops keep synthesis's names.
proc add_cell {name master pins} {
  global db block new_cells
  if {![string match {*$*} $name]} {
    regsub {(\[\d+\])?$} $name {_gate\1} name
  }
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    stop "no cell $master"
  }
  set inst [odb::dbInst_create $block $library_cell [escaped $name]]
  foreach {pin net} $pins {
    odb::dbITerm_connect [$inst findITerm $pin] $net
  }
  lappend new_cells $inst
  return $inst
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm $net
}

# Nets that the ECO reads
# Each domain's reset as its registers see it: past the scan-mode multiplexer
# after the synchronizer, so that the tester's reset pin reaches the new
# flops in scan mode as it reaches the 1.0 ones. The multiplexer is found as
# the first gate after the synchronizer's last flop that scan_mode also
# reaches, and its Liberty function, with scan_mode at 0, must pass the
# flop's value (or its complement) whatever its other inputs are. Of the
# reset tree's nets that are high in reset, the one driven nearest the new
# logic is taken.
proc buffer_tree {net inverted} {
  set tree [dict create]
  set front [list [list $net $inverted]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net inverted
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] [list $net $inverted]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
        lappend front [list [inst_output $inst] [expr {$inverted ^ [is_inverter $inst]}]]
      }
    }
  }
  return $tree
}

proc evaluate {function values} {
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  set expression [string map {* && + || ! !} [subst $expression]]
  return [expr $expression]
}

proc in_reset_net {register near} {
  global block
  set scan_port [$block findBTerm scan_mode]
  if {$scan_port eq "NULL"} {
    stop "no scan_mode port"
  }
  set scan_tree [buffer_tree [$scan_port getNet] 0]
  set flop_tree [buffer_tree [output_net $register] 1]
  set mux "NULL"
  dict for {name item} $flop_tree {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_buffer $inst] || [is_inverter $inst] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $scan_tree [[$other getNet] getName]]} {
          if {$mux ne "NULL" && $mux ne $inst} {
            stop "more than one scan-mode gate after $register"
          }
          set mux $inst
        }
      }
    }
  }
  if {$mux eq "NULL"} {
    stop "no scan-mode multiplexer after $register"
  }
  set output_pin [[[driver [inst_output $mux]] getMTerm] getName]
  set function [get_property [lindex [get_lib_pins */[master_name $mux]/$output_pin] 0] function]
  set fixed [dict create]
  set free {}
  set flop_pin ""
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net_name [[$iterm getNet] getName]
    if {[dict exists $scan_tree $net_name]} {
      dict set fixed $pin [lindex [dict get $scan_tree $net_name] 1]
    } elseif {[dict exists $flop_tree $net_name]} {
      set flop_pin $pin
      set flop_inverted [lindex [dict get $flop_tree $net_name] 1]
    } else {
      lappend free $pin
    }
  }
  set outputs {}
  foreach value {0 1} {
    set seen {}
    for {set combination 0} {$combination < (1 << [llength $free])} {incr combination} {
      set values $fixed
      dict set values $flop_pin [expr {$value ^ $flop_inverted}]
      for {set bit 0} {$bit < [llength $free]} {incr bit} {
        dict set values [lindex $free $bit] [expr {($combination >> $bit) & 1}]
      }
      lappend seen [evaluate $function $values]
    }
    if {[llength [lsort -unique $seen]] != 1} {
      stop "[$mux getName] does not pass $register with scan_mode at 0"
    }
    lappend outputs [lindex $seen 0]
  }
  if {[lindex $outputs 0] == [lindex $outputs 1]} {
    stop "[$mux getName] holds a constant with scan_mode at 0"
  }
  # the synchronizer's flop is 1 out of reset, so "in reset" is its complement
  set output_inverted [expr {[lindex $outputs 1] == 0}]
  lassign [$near getLocation] near_x near_y
  set best "NULL"
  set best_distance 1e18
  dict for {name item} [buffer_tree [inst_output $mux] $output_inverted] {
    lassign $item net inverted
    set source [driver $net]
    if {!$inverted || $source eq "NULL"} {
      continue
    }
    lassign [[$source getInst] getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    stop "no net of [$mux getName]'s tree that is high in reset"
  }
  puts "Reset of [lindex [split $register .] 0]: [$best getName], past [$mux getName] ([master_name $mux])"
  return $best
}

set core_in_reset [in_reset_net u_core_reset.aligned\[1\] [register u_core_regs.sticky\[2\]]]
set cfg_in_reset [in_reset_net u_cfg_reset.aligned\[1\] [register u_regs.state\[1\]]]

# The deepest net of a cfg register's buffer tree on its way to core logic,
# in the polarity asked for (true or inverted) and at most max_depth cells
# from the register, so that a new load keeps the delay of a 1.0 crossing
proc core_tap {name polarity {max_depth 1000}} {
  set wanted [expr {$polarity eq "inverted"}]
  set front [list [list [output_net $name] 1 0 {}]]
  set best "NULL"
  set best_depth -1
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net inverted depth path
    lappend path [list $net $inverted $depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        lappend front [list [inst_output $inst] [expr {$inverted ^ [is_inverter $inst]}] [expr {$depth + 1}] $path]
      } elseif {[string match u_core_regs.* [$inst getName]]} {
        foreach step $path {
          lassign $step step_net step_inverted step_depth
          if {$step_inverted == $wanted && $step_depth > $best_depth && $step_depth <= $max_depth} {
            set best $step_net
            set best_depth $step_depth
          }
        }
      }
    }
  }
  if {$best eq "NULL"} {
    stop "no $polarity copy of $name on its way to core logic"
  }
  return $best
}

# STATUS clear: the net that enables the clear of all three sticky bits,
# found as the one net in the fan-in of each sticky flop whose own fan-in
# holds both request_clear and access_busy
proc fanin_nets {net depth} {
  set nets [dict create]
  set front [list [list $net 0]]
  while {[llength $front] > 0} {
    set front [lassign $front item]
    lassign $item net level
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $level
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set next [expr {[is_buffer $inst] ? $level : $level + 1}]
    if {$next > $depth} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [list [$iterm getNet] $next]
      }
    }
  }
  return $nets
}

proc fanin_registers {net depth} {
  set found {}
  dict for {name level} [fanin_nets $net $depth] {
    global block
    set source [driver [$block findNet $name]]
    if {$source ne "NULL" && [[[$source getInst] getMaster] isSequential]} {
      lappend found [$source getInst]
    }
  }
  return $found
}

set common {}
set sticky_cone [dict create]
foreach flop $sticky {
  set cone [dict keys [fanin_nets [pin_net $flop D] 3]]
  foreach name $cone {
    dict set sticky_cone $name 1
  }
  if {$common eq {}} {
    set common $cone
  } else {
    set shared {}
    foreach name $common {
      if {$name in $cone} {
        lappend shared $name
      }
    }
    set common $shared
  }
}
set clear_request [register u_regs.request_clear]
set busy [register u_core_regs.access_busy]
set candidates {}
foreach name $common {
  set sources [fanin_registers [$block findNet $name] 12]
  if {$clear_request in $sources && $busy in $sources} {
    lappend candidates $name
  }
}
if {[llength $candidates] != 1} {
  stop "expected one STATUS clear enable among the sticky flops' inputs, found [llength $candidates]: $candidates"
}
set clear_enable [$block findNet [lindex $candidates 0]]
puts "STATUS clear enable: [$clear_enable getName]"

# Clear requests: bin bit 3 tells SAT_UNITS (bin 8) from STATUS (bin 2)
# The bin bit comes from the delayed copy that core logic reads, so that the
# new paths keep the hold delay of the 1.0 crossing.
set bin3 [core_tap u_regs.request_bin\[3\] true]
set units_clear_n [new_net u_core_regs.eco_units_clear_n]
add_cell u_core_regs.eco_units_clear_n NAND2x1_ASAP7_75t_R [list A $clear_enable B $bin3 Y $units_clear_n]
set units_clear_next [new_net u_core_regs.eco_units_clear_next]
add_cell u_core_regs.eco_units_clear_next NOR2x1_ASAP7_75t_R [list A $units_clear_n B $core_in_reset Y $units_clear_next]

# A SAT_UNITS write must not clear the sticky bits. Each sticky bit's clear
# gate takes the clear enable and one data bit; the bin bit is put on the
# data side, because the enable's path from request_toggle is the tightest
# crossing into the core. It is taken as many cells from its register as the
# data bit is from its own (one at least, where it turns true), so that the
# new path has the 1.0 path's delay, neither shorter for hold nor longer for
# setup.
proc buffer_depth {net} {
  set depth 0
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      stop "[$net getName] has no driver"
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential]} {
      return $depth
    }
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      stop "[$net getName] is not a buffered copy of a register"
    }
    set net [pin_net $inst A]
    incr depth
  }
}

set sticky_clears 0
foreach iterm [$clear_enable getITerms] {
  set gate [$iterm getInst]
  if {[$iterm isOutputSignal] || $gate in $new_cells} {
    continue
  }
  set output [inst_output $gate]
  if {$output eq "NULL" || ![dict exists $sticky_cone [$output getName]]} {
    continue
  }
  set data_pin ""
  foreach other [$gate getITerms] {
    if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL"} {
      lappend data_pin $other
    }
  }
  if {[llength $data_pin] != 1} {
    stop "the sticky clear gate [$gate getName] has [llength $data_pin] inputs beside the clear enable"
  }
  set data [$data_pin getNet]
  set source [driver $data]
  if {$source eq "NULL" || ![is_inverter [$source getInst]]} {
    stop "the data input of [$gate getName] does not come from an inverter"
  }
  set data_n [pin_net [$source getInst] A]
  set data_depth [buffer_depth $data_n]
  incr sticky_clears
  set status_data [new_net u_core_regs.eco_status_data\[$sticky_clears\]]
  add_cell u_core_regs.eco_status_data\[$sticky_clears\] NOR2x1_ASAP7_75t_R \
    [list A $data_n B [core_tap u_regs.request_bin\[3\] true [expr {max($data_depth, 1)}]] Y $status_data]
  move_pin $gate [[$data_pin getMTerm] getName] $status_data
}
if {$sticky_clears != 3} {
  stop "the STATUS clear enable reaches $sticky_clears sticky clear gates, not 3"
}
puts "STATUS clear: the bin bit gates the data of $sticky_clears sticky clear gates"

# The flags: set by the unit's flag, cleared by a SAT_UNITS write of 1 in the
# cycle after the request executes, with the mask from access_wdata, and an
# event wins over a clear in the same cycle
set se_net [pin_net [lindex $sticky 2] SE]
set flag_taps {}
set units_clear_state_n [new_net u_core_regs.units_clear_n]
add_cell u_core_regs.units_clear\$_SDFF_PP0_ SDFHx1_ASAP7_75t_R \
  [list CLK $clock_net D $units_clear_next SE $se_net QN $units_clear_state_n]
set flag_outputs {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend flag_outputs [new_net u_core_regs.sat_units_n\[$bit\]]
}
# A unit far from the core registers gets a buffer beside its flag, so that
# the long new wire hangs on a new net and the 1.0 net only gains a short load
set micron [$block getDbUnitsPerMicron]
lassign [[lindex $sticky 2] getLocation] registers_x registers_y
set flag_buffers {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flag [lindex $flags $bit]
  set unit_n [pin_net $flag QN]
  lassign [$flag getLocation] x y
  set distance [expr {(abs($x - $registers_x) + abs($y - $registers_y)) / double($micron)}]
  if {$distance > 60} {
    set far_n [new_net u_core_regs.eco_unit_sat_n\[$bit\]]
    dict set flag_buffers [add_cell u_core_regs.eco_unit_sat_n\[$bit\] BUFx4_ASAP7_75t_R [list A $unit_n Y $far_n]] $flag
    set unit_n $far_n
  }
  lappend flag_taps $unit_n
}
puts "Flag buffers: [dict size $flag_buffers] units lie more than 60 um from the core registers"

for {set bit 0} {$bit < 8} {incr bit} {
  set state_n [lindex $flag_outputs $bit]
  set unit_n [lindex $flag_taps $bit]
  set data_n [output_net u_core_regs.access_wdata\[$bit\]]
  set clear [new_net u_core_regs.eco_units_clear\[$bit\]]
  add_cell u_core_regs.eco_units_clear\[$bit\] NOR2x1_ASAP7_75t_R [list A $units_clear_state_n B $data_n Y $clear]
  set next [new_net u_core_regs.eco_sat_units_next\[$bit\]]
  add_cell u_core_regs.eco_sat_units_next\[$bit\] AOI221x1_ASAP7_75t_R \
    [list A1 $state_n A2 $unit_n B1 $clear B2 $unit_n C $core_in_reset Y $next]
  add_cell u_core_regs.sat_units\[$bit\]\$_SDFF_PP0_ SDFHx1_ASAP7_75t_R \
    [list CLK $clock_net D $next SE $se_net QN $state_n]
}

# Scan: the new flops follow sticky[2] in its chain
set last_sticky [lindex $sticky 2]
set chain_net [pin_net $last_sticky QN]
set successor "NULL"
set front [list $chain_net]
while {$successor eq "NULL" && [llength $front] > 0} {
  set front [lassign $front net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set successor $iterm
      set chain_net $net
      break
    }
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      lappend front [inst_output $inst]
    }
  }
}
if {$successor eq "NULL"} {
  stop "no scan successor of [$last_sticky getName]"
}
set previous $chain_net
foreach {name output} [list u_core_regs.units_clear\$_SDFF_PP0_ $units_clear_state_n] {
  odb::dbITerm_connect [[$block findInst [escaped $name]] findITerm SI] $previous
  set previous $output
}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [$block findInst [escaped u_core_regs.sat_units\[$bit\]\$_SDFF_PP0_]]
  odb::dbITerm_connect [$flop findITerm SI] $previous
  set previous [lindex $flag_outputs $bit]
}
set successor_inst [$successor getInst]
move_pin $successor_inst SI $previous
puts "Scan: units_clear and sat_units\[0\] to \[7\] between [$last_sticky getName] and [$successor_inst getName]"

# Chain lengths: the 1.0 stitch record, with the chain that now holds the
# new flops traced from them to its scan output, through buffers, inverters
# and the lockup latch. Every chain must stay within 10% of the others.
proc chain_successor {net} {
  set front [list $net]
  while {[llength $front] > 0} {
    set front [lassign $front net]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        return [list port $chain]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[is_buffer $inst] || [is_inverter $inst] || ([regexp {^DLL} [master_name $inst]] && $pin eq "D")} {
        lappend front [inst_output $inst]
      }
    }
  }
  return {}
}

set added_flops 9
set steps 0
set net $chain_net
while {1} {
  set next [chain_successor $net]
  if {$next eq {}} {
    stop "the chain after [$last_sticky getName] ends nowhere"
  }
  lassign $next kind item
  if {$kind eq "port"} {
    set extended $item
    break
  }
  set net [pin_net $item QN]
  if {[incr steps] > 100000} {
    stop "the chain after [$last_sticky getName] does not end"
  }
}
set lengths [dict create]
set stitch [open $::env(STITCH_LOG)]
while {[gets $stitch line] >= 0} {
  if {[regexp {^Scan chain (\d+): (\d+) flops} $line -> chain length]} {
    dict set lengths $chain $length
  }
}
close $stitch
if {![dict exists $lengths $extended]} {
  stop "no length of chain $extended in $::env(STITCH_LOG)"
}
dict incr lengths $extended $added_flops
set total 0
foreach chain [lsort -integer [dict keys $lengths]] {
  puts "Scan chain $chain: [dict get $lengths $chain] flops"
  incr total [dict get $lengths $chain]
}
puts "Scan chains: $total flops, the ECO's $added_flops in chain $extended"
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
if {$longest > 1.1 * $shortest} {
  stop "chain lengths from $shortest to $longest flops differ by more than 10%"
}

# Decode of 0x0020 from the address register
set address_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address_n [output_net u_regs.address\[$bit\]]
}
proc address_bit {bit} {
  global address_n
  return [lindex $address_n $bit]
}
# Loads of an address bit: transfers carry it into its own register or the
# request bin, all others are decode. A gate that feeds both stops the ECO.
proc reach {net bit} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
      set name [string map {\\ {}} [$inst getName]]
      if {$pin eq "SI"} {
        continue
      }
      if {$pin eq "D" && ([string match "u_regs.address\\\[$bit\\\]*" $name] \
          || [string match "u_regs.request_bin\\\[[expr {$bit - 2}]\\\]*" $name])} {
        lappend kinds transfer
      } else {
        lappend kinds decode
      }
    } elseif {[is_buffer $inst]} {
      lappend kinds {*}[reach [inst_output $inst] $bit]
    } else {
      lappend kinds decode
    }
  }
  return [lsort -unique $kinds]
}

proc decode_loads {net bit} {
  set decode {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [is_inverter $inst] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      stop "address bit $bit drives [$inst getName] directly"
    }
    set kinds [reach [inst_output $inst] $bit]
    if {[llength $kinds] > 1} {
      stop "[$inst getName] carries address bit $bit both into decode and into a register"
    }
    if {$kinds eq "decode"} {
      lappend decode $iterm
    }
  }
  return $decode
}

proc inverters_on {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_inverter $inst]} {
      lappend outputs [inst_output $inst]
    }
  }
  return $outputs
}

set inverted_5 [inverters_on [address_bit 5]]
set inverted_3 [inverters_on [address_bit 3]]
if {[llength $inverted_5] != 1 || [llength $inverted_3] != 1} {
  stop "expected one inverter on each of address bits 5 and 3"
}
set address5 [lindex $inverted_5 0]
set address3 [lindex $inverted_3 0]
if {[llength [decode_loads $address5 5]] > 0} {
  stop "address\[5\] reaches the decode in true polarity"
}
set decode_5n [decode_loads [address_bit 5] 5]
set decode_3n [decode_loads [address_bit 3] 3]
set decode_3 [decode_loads $address3 3]
puts "Address decode loads: [llength $decode_5n] on ~address\[5\], [llength $decode_3n] on ~address\[3\], [llength $decode_3] on address\[3\]"

set zero_high [new_net u_regs.eco_zero_high]
add_cell u_regs.eco_zero_high AND5x1_ASAP7_75t_R \
  [list A [address_bit 15] B [address_bit 14] C [address_bit 13] D [address_bit 12] E [address_bit 11] Y $zero_high]
set zero_middle [new_net u_regs.eco_zero_middle]
add_cell u_regs.eco_zero_middle AND5x1_ASAP7_75t_R \
  [list A [address_bit 10] B [address_bit 9] C [address_bit 8] D [address_bit 7] E [address_bit 6] Y $zero_middle]
set zero_low [new_net u_regs.eco_zero_low]
add_cell u_regs.eco_zero_low AND5x1_ASAP7_75t_R \
  [list A [address_bit 4] B [address_bit 3] C [address_bit 2] D [address_bit 1] E [address_bit 0] Y $zero_low]
set zero_but_5 [new_net u_regs.eco_zero_but_5]
add_cell u_regs.eco_zero_but_5 AND3x1_ASAP7_75t_R [list A $zero_high B $zero_middle C $zero_low Y $zero_but_5]
set is_sat_units [new_net u_regs.eco_is_sat_units]
add_cell u_regs.eco_is_sat_units AND2x2_ASAP7_75t_R [list A $zero_but_5 B $address5 Y $is_sat_units]

# The 1.0 decode sees 0x0020 as STATUS (0x0008): same errors, handshake and
# clear request, so only the read data differs
set remapped_5n [new_net u_regs.eco_address_n\[5\]]
add_cell u_regs.eco_address_n\[5\] OR2x2_ASAP7_75t_R [list A [address_bit 5] B $is_sat_units Y $remapped_5n]
set remapped_3n [new_net u_regs.eco_address_n\[3\]]
add_cell u_regs.eco_address_n\[3\] NOR2x1_ASAP7_75t_R [list A $address3 B $is_sat_units Y $remapped_3n]
set remapped_3 [new_net u_regs.eco_address\[3\]]
add_cell u_regs.eco_address\[3\] OR2x2_ASAP7_75t_R [list A $address3 B $is_sat_units Y $remapped_3]
foreach {loads net} [list $decode_5n $remapped_5n $decode_3n $remapped_3n $decode_3 $remapped_3] {
  foreach iterm $loads {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
}

# Read data: SAT_UNITS in bits 7:0 and zeros over the STATUS bits, and ID
# bit 4, loaded in READ_ACCEPT (state 2) out of reset
set state_n {}
foreach bit {0 1 2} {
  lappend state_n [output_net u_regs.state\[$bit\]]
}
set running_1 [new_net u_regs.eco_state_1]
add_cell u_regs.eco_state_1 NOR2x1_ASAP7_75t_R [list A [lindex $state_n 1] B $cfg_in_reset Y $running_1]
set read_accept [new_net u_regs.eco_read_accept]
add_cell u_regs.eco_read_accept AND3x1_ASAP7_75t_R [list A [lindex $state_n 0] B [lindex $state_n 2] C $running_1 Y $read_accept]
set keep_read [new_net u_regs.eco_keep_read]
add_cell u_regs.eco_keep_read NAND3x2_ASAP7_75t_R [list A $read_accept B $zero_but_5 C $address5 Y $keep_read]
set read_id [new_net u_regs.eco_read_id]
add_cell u_regs.eco_read_id AND3x1_ASAP7_75t_R [list A $read_accept B $zero_but_5 C [address_bit 5] Y $read_id]

for {set bit 0} {$bit < 11} {incr bit} {
  set flop [register u_regs.rdata_reg\[$bit\]]
  set old_next [pin_net $flop D]
  set next [new_net u_regs.eco_rdata_next\[$bit\]]
  if {$bit < 8} {
    set value [new_net u_regs.eco_read_sat_units\[$bit\]]
    add_cell u_regs.eco_read_sat_units\[$bit\] NOR2x1_ASAP7_75t_R [list A [lindex $flag_outputs $bit] B $keep_read Y $value]
    if {$bit == 4} {
      add_cell u_regs.eco_rdata_next\[$bit\] AO211x2_ASAP7_75t_R [list A1 $old_next A2 $keep_read B $value C $read_id Y $next]
    } else {
      add_cell u_regs.eco_rdata_next\[$bit\] AO21x1_ASAP7_75t_R [list A1 $old_next A2 $keep_read B $value Y $next]
    }
  } else {
    add_cell u_regs.eco_rdata_next\[$bit\] AND2x2_ASAP7_75t_R [list A $old_next B $keep_read Y $next]
  }
  move_pin $flop D $next
}
puts "Added [llength $new_cells] cells and [llength $new_nets] nets"

# Repair may only add cells on the ECO's own nets. The new cells stand in
# their freed sites, so they keep their sizes too.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [lmap net $new_nets {$net getName}]]
set filler_names {}
dict for {name record} $frozen {
  if {[lindex $record 3]} {
    lappend filler_names $name
  }
}
unset_dont_touch [get_cells $filler_names]
unset_dont_touch [get_nets {VDD VSS}]

# Places: each new cell beside the cells it connects to, on nets of a few
# pins, then in the nearest run of filler that holds it
proc connected_centre {inst} {
  global new_cells
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# fixed cells first, then the new ones, three passes over the new ones; a
# flag's buffer stays beside its flag
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $flag_buffers $inst]} {
      set centre [[dict get $flag_buffers $inst] getLocation]
    } else {
      set centre [connected_centre $inst]
    }
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# Filler runs by row
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [master_name $inst]]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {row list} $fillers {
  dict set fillers $row [lsort -integer -index 0 $list]
}

set removed_fillers 0
proc take_site {inst} {
  global fillers removed_fillers block site_width row_height
  lassign [$inst getLocation] want_x want_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e12
  dict for {row list} $fillers {
    set dy [expr {abs($row - $want_y)}]
    if {$dy > 10 * $row_height} {
      continue
    }
    set run_start -1
    set run_end -1
    set members {}
    foreach item [concat $list {{-1 -1 NULL}}] {
      lassign $item x0 x1 filler
      if {$filler ne "NULL" && $x0 == $run_end} {
        set run_end $x1
        lappend members $item
        continue
      }
      if {$run_end - $run_start >= $width} {
        set x [expr {max($run_start, min($want_x, $run_end - $width))}]
        set x [expr {$run_start + ($x - $run_start) / $site_width * $site_width}]
        set distance [expr {abs($x - $want_x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row $x $members]
        }
      }
      set run_start $x0
      set run_end $x1
      set members [list $item]
    }
  }
  if {$best eq {}} {
    stop "no free sites near [$inst getName]"
  }
  lassign $best row x members
  set orient [[lindex [lindex $members 0] 2] getOrient]
  set kept {}
  foreach item [dict get $fillers $row] {
    lassign $item x0 x1 filler
    if {$x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy $filler
      incr removed_fillers
    } else {
      lappend kept $item
    }
  }
  dict set fillers $row $kept
  $inst setOrient $orient
  $inst setLocation $x $row
  $inst setPlacementStatus PLACED
  return $best_distance
}

foreach inst $new_cells {
  take_site $inst
}
detailed_placement
check_placement
puts "Placed [llength $new_cells] cells over $removed_fillers filler cells"

# Repair of the new nets, with the paths into the new flops before it
estimate_parasitics -placement
set eco_flops [get_cells {u_core_regs.sat_units* u_core_regs.units_clear*}]
puts "Before repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay min -to [get_pins -of_objects $eco_flops -filter "direction == input"] -group_path_count 12 -format end -digits 1
report_checks -path_delay min -to [get_pins -of_objects $eco_flops -filter "direction == input"] -digits 1
repair_design
set before_repair [llength [$block getInsts]]
repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && $inst ni $new_cells} {
    lappend repair_cells $inst
  }
}
foreach inst $repair_cells {
  take_site $inst
  lappend new_cells $inst
}
detailed_placement
check_placement
puts "Repair added [llength $repair_cells] cells"

# Routing of the nets whose pins changed
set shapes_after [net_shapes $block]
set rerouted 0
dict for {name pins} $shapes_after {
  if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Rerouting $rerouted nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_sat_units_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The 1.0 instances are all still where they were, with their own status
set moved 0
set removed 0
dict for {name record} $frozen {
  lassign $record status x y filler
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {!$filler} {
      incr removed
    }
    continue
  }
  if {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
  $inst setPlacementStatus $status
}
puts "ECO: [llength $new_cells] cells added, $removed_fillers filler cells taken, $moved 1.0 cells moved, $removed removed"
if {$moved > 0 || $removed > 0} {
  stop "1.0 cells moved or removed"
}

extract_parasitics -for_timing -ext_model_file $rules
puts "After the ECO: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
report_checks -path_delay min -through [get_nets -of_objects [get_cells {u_core_regs.sat_units* u_regs.eco_* u_core_regs.eco_*}]] \
  -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

write_db $::env(RESULTS)/5_eco.odb
