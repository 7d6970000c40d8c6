# Pins by interface: distributor west, collector east, the rest south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# Extent of a macro's pins of one bus, in microns along the edge
proc pin_span {macro_pattern bus axis} {
  set block [ord::get_db_block]
  set low 1e12
  set high -1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $macro_pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match "${bus}\\\[*" [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set value [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set low [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    }
  }
  if {$high < $low} {
    error "no $bus pins on $macro_pattern"
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Macro extent along x
proc macro_span {macro_pattern} {
  set block [ord::get_db_block]
  set low 1e12
  set high -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $macro_pattern [$inst getName]]} {
      set box [$inst getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Regions: the distributor level with the write data of u_ct0 bank 0, the
# collector level with the read data of u_ct3 bank 1, AXI4-Lite under
# u_response
set west [pin_span u_ct0?u_bank0?u_ram wd_in y]
set east [pin_span u_ct3?u_bank1?u_ram rd_out y]
set south [macro_span u_response?u_bank*]

# With PIN_ORDER, a pin table as make handoff-tables writes it, every edge
# keeps the pins and the order of that table. Each edge's pins are one ordered
# group in that edge's region, so a layout of another size keeps the pin order
# that chip integration was given.
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
  set table [open $::env(PIN_ORDER) r]
  set rows {}
  set row {}
  while {[gets $table line] >= 0} {
    if {[regexp {^   \* - (.+)$} $line -> first]} {
      if {[llength $row] == 5 && [lindex $row 0] ne "Pin"} {
        lappend rows $row
      }
      set row [list $first]
    } elseif {[llength $row] > 0 && [regexp {^     - (.+)$} $line -> field]} {
      lappend row $field
    }
  }
  close $table
  if {[llength $row] == 5 && [lindex $row 0] ne "Pin"} {
    lappend rows $row
  }
  set edges {}
  foreach row [lsort -real -index 4 $rows] {
    lassign $row name direction edge layer offset
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of $::env(PIN_ORDER) is not a port"
    }
    dict lappend edges $edge $name
  }
  if {[llength $rows] != [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]} {
    error "$::env(PIN_ORDER) lists [llength $rows] pins, not every signal port"
  }
  foreach {edge side span} [list west left $west east right $east south bottom $south] {
    lassign $span low high
    set_io_pin_constraint -pin_names [dict get $edges $edge] -region $side:$low-$high -group -order
  }
  puts "Pins: the order of $::env(PIN_ORDER), [dict size $edges] edges"
} else {
  lassign $west low high
  set_io_pin_constraint -pin_names [port_names {in_valid in_start in_sample* in_accept}] \
    -region left:$low-$high

  lassign $east low high
  set_io_pin_constraint -pin_names [port_names {out_valid out_start out_sample*}] \
    -region right:$low-$high

  lassign $south low high
  set_io_pin_constraint -pin_names [port_names {s_axi_*}] -region bottom:$low-$high

  # Clocks, resets and scan
  set_io_pin_constraint -pin_names [port_names {core_clk cfg_clk core_rst_n cfg_rst_n scan_*}] \
    -region bottom:*
}
