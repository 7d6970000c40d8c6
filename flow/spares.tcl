# Spare islands, placed and fixed before global placement (release 1.3)
#
# After the grid is checked, this step adds the spare cells in islands: four
# in each logic column at 1/8, 3/8, 5/8 and 7/8 of its height, three in the
# south band under the register units and five elsewhere along the band, all
# centred on the band's height. Regions come from the floorplan's plan and
# the rows, the register units' place from the AXI pins, and each flop's
# clock from the design's own nets, so nothing here names a coordinate.
#
# Every spare gate input and every spare flop's D is on a tie cell of its
# island; gate outputs stay open. Flops are SDFHx1 with SE on scan_en, so the
# scan stitch takes them into the chains like any other flop. Gates, ties and
# delay buffers are dont_touch, so that no repair removes or resizes them;
# flops are left free for the tree builder. The revision field's four low tie
# cells are placed in the band as well, each with an unused high tie cell
# beside it.

source [file join [file dirname [info script]] pdn_check.tcl]
source $::env(RESULTS_DIR)/floorplan_plan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::site_width [expr {round(0.054 * $dbu)}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Island contents. Gates alternate RVT and LVT in list order; ties, delay
# buffers and flops are RVT.
set column_gates {INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AOI22x1 OAI22x1 XOR2x1}
set decode_gates {AO21x1 AO22x1 OA21x2 OA22x2}
set island_kinds [dict create \
  column   [dict create gates $column_gates ties {TIELOx1 TIEHIx1} delays 2 core_flops 0 cfg_flops 0 gated_flops 1 width 4.4] \
  register [dict create gates [concat $column_gates $column_gates $decode_gates] ties {TIELOx1 TIEHIx1 TIELOx1} delays 4 core_flops 4 cfg_flops 1 gated_flops 0 width 11.0] \
  band     [dict create gates $column_gates ties {TIELOx1 TIEHIx1} delays 4 core_flops 1 cfg_flops 0 gated_flops 0 width 10.0]]

# Clock gate for the flop of each column island, south to north. Column 3's
# islands are shared among its three units as the plan gives; the others take
# the unit that lies beside the island in the release 1.1 layout.
set column_gates_table $::env(SPARE_COLUMN_GATES)
if {[llength $column_gates_table] != 6 * 4} {
  error "SPARE_COLUMN_GATES names [llength $column_gates_table] clock gates, 24 expected"
}

# Nets that the flops use
proc clock_net_of_gate {gate} {
  set inst [[ord::get_db_block] findInst "$gate.u_cell"]
  if {$inst eq "NULL"} {
    error "no clock gate $gate.u_cell"
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate $gate.u_cell drives no net"
  }
  return $net
}
set sticky_net ""
foreach inst [$block getInsts] {
  if {[string match "u_core_regs.sticky*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    if {$sticky_net ne "" && $net ne $sticky_net} {
      error "the STATUS sticky flops are on more than one clock net"
    }
    set sticky_net $net
  }
}
if {$sticky_net eq ""} {
  error "no STATUS sticky flop (u_core_regs.sticky*) found"
}
set cfg_net [[$block findBTerm cfg_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$cfg_net eq "NULL" || $scan_enable eq "NULL"} {
  error "cfg_clk or scan_en has no net"
}

# Island places
lassign $plan_band band_x0 band_y0 band_x1 band_y1
set band_centre [expr {($band_y0 + $band_y1) / 2.0}]
set islands {}
set column_index 0
foreach column $plan_columns {
  lassign $column x0 y0 x1 y1
  for {set k 0} {$k < 4} {incr k} {
    set gate [lindex $column_gates_table [expr {$column_index * 4 + $k}]]
    lappend islands [list "c${column_index}_$k" column [expr {($x0 + $x1) / 2.0}] \
      [expr {$y0 + (2 * $k + 1) / 8.0 * ($y1 - $y0)}] $gate]
  }
  incr column_index
}

# The register islands stand under the AXI pins, where u_regs and
# u_core_regs are placed, one at the pins' centre and one 16 um to each side.
set axi_low 1e12
set axi_high -1e12
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set axi_low [expr {min($axi_low, ([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
    set axi_high [expr {max($axi_high, ([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
  }
}
if {$axi_high < $axi_low} {
  error "no s_axi pin is placed"
}
set axi_centre [expr {($axi_low + $axi_high) / 2.0}]
set register_step 16.0
set register_x [list [expr {$axi_centre - $register_step}] $axi_centre [expr {$axi_centre + $register_step}]]
foreach x $register_x index {0 1 2} {
  lappend islands [list "r$index" register $x $band_centre ""]
}

# The other five share the band on both sides, in proportion to its length
# there, one step apart and half a step from the core's edge.
set west_length [expr {[lindex $register_x 0] - $band_x0}]
set east_length [expr {$band_x1 - [lindex $register_x 2]}]
set west_count [expr {round(5.0 * $west_length / ($west_length + $east_length))}]
set east_count [expr {5 - $west_count}]
set band_index 0
set step [expr {$west_length / ($west_count + 0.5)}]
for {set i 0} {$i < $west_count} {incr i} {
  lappend islands [list "b$band_index" band [expr {$band_x0 + ($i + 0.5) * $step}] $band_centre ""]
  incr band_index
}
set step [expr {$east_length / ($east_count + 0.5)}]
for {set i 0} {$i < $east_count} {incr i} {
  lappend islands [list "b$band_index" band [expr {[lindex $register_x 2] + ($i + 1) * $step}] $band_centre ""]
  incr band_index
}

# Row placement (a hook runs inside a procedure, so the procedures share
# placed_insts and site_width as globals)
# Cells go left to right into rows of at most the island's width, the rows
# centred on the island's place. A row piece is one of the rows that the
# keep-outs cut, so no cell lands in the macro field or a keep-out; a cell
# that would overlap a tap or an earlier cell moves right past it.
set ::placed_insts {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend ::placed_insts $inst
  }
}

proc occupied {row_box} {
  global placed_insts
  set spans {}
  foreach inst $placed_insts {
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} {
      continue
    }
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
      continue
    }
    lappend spans [list [$box xMin] [$box xMax]]
  }
  return [lsort -integer -index 0 $spans]
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

# Next free place for a cell of width w at or after x in a row, inside the
# window, or "" if none
proc free_place {spans x w limit} {
  global site_width
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span s0 s1
      if {$x < $s1 && $x + $w > $s0} {
        set x [expr {$x + (($s1 - $x + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $w > $limit} {
    return ""
  }
  return $x
}

# Rows are taken nearest first: the one at the island's place, then one
# above, one below and so on.
proc place_island {cells x_centre y_centre width} {
  global site_width placed_insts
  set block [ord::get_db_block]
  set height [um 0.27]
  set core_y [[$block getCoreArea] yMin]
  set centre_row [expr {([um $y_centre] - $core_y) / $height}]
  set half [expr {[um $width] / 2}]
  set x_centre [um $x_centre]
  set tried 0
  set used {}
  set pending $cells
  while {[llength $pending] > 0} {
    if {$tried > 40} {
      error "island at [expr {$x_centre / 1000.0}] [expr {[um $y_centre] / 1000.0}] um: no room within 20 rows"
    }
    set offset [expr {($tried + 1) / 2 * ($tried % 2 ? 1 : -1)}]
    incr tried
    set y [expr {$core_y + ($centre_row + $offset) * $height + $height / 2}]
    set row [row_at $x_centre $y]
    if {$row eq "NULL"} {
      continue
    }
    set box [$row getBBox]
    set low [expr {max([$box xMin], $x_centre - $half)}]
    set low [expr {[$box xMin] + (($low - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set high [expr {min([$box xMax], $x_centre + $half)}]
    set spans [occupied $box]
    set x $low
    set placed_here 0
    while {[llength $pending] > 0} {
      set inst [lindex $pending 0]
      set w [[$inst getMaster] getWidth]
      set at [free_place $spans $x $w $high]
      if {$at eq ""} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $at [$box yMin]
      $inst setPlacementStatus FIRM
      lappend placed_insts $inst
      lappend spans [list $at [expr {$at + $w}]]
      set x [expr {$at + $w}]
      set pending [lrange $pending 1 end]
      incr placed_here
    }
    if {$placed_here > 0} {
      lappend used $offset
    }
  }
  return [llength $used]
}

# Build the islands
proc make_cell {name master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $found $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  return $inst
}

proc input_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$inst findITerm [$mterm getName]]
    }
  }
  return $pins
}

set totals [dict create gates 0 ties 0 delays 0 flops 0 cells 0]
foreach island $islands {
  lassign $island name kind x y gate
  set spec [dict get $island_kinds $kind]
  set prefix "spare_$name"
  set cells {}

  # Tie cells first, each with a net of its own
  set tie_nets {}
  set index 0
  foreach tie [dict get $spec ties] {
    set inst [make_cell "${prefix}_tie$index" ${tie}_ASAP7_75t_R]
    set net [odb::dbNet_create $block "${prefix}_tie${index}_net"]
    [$inst findITerm [expr {[string match TIEHI* $tie] ? "H" : "L"}]] connect $net
    $inst setDoNotTouch 1
    lappend tie_nets $net
    lappend cells $inst
    incr index
  }

  # Gates: all inputs of a gate on one tie, the ties taken in turn
  set index 0
  foreach gate_cell [dict get $spec gates] {
    set vt [expr {$index % 2 ? "L" : "R"}]
    set role [string tolower [regsub {x[0-9p]+$} $gate_cell ""]]
    set inst [make_cell "${prefix}_${role}_$index" ${gate_cell}_ASAP7_75t_$vt]
    set net [lindex $tie_nets [expr {$index % [llength $tie_nets]}]]
    foreach iterm [input_pins $inst] {
      $iterm connect $net
    }
    $inst setDoNotTouch 1
    lappend cells $inst
    incr index
    dict incr totals gates
  }

  # Delay buffers
  for {set index 0} {$index < [dict get $spec delays]} {incr index} {
    set inst [make_cell "${prefix}_delay_$index" BUFx2_ASAP7_75t_R]
    [$inst findITerm A] connect [lindex $tie_nets [expr {$index % [llength $tie_nets]}]]
    $inst setDoNotTouch 1
    lappend cells $inst
    dict incr totals delays
  }

  # Flops: D on the first (low) tie, SE on scan_en, the clock by kind
  set clocks {}
  for {set index 0} {$index < [dict get $spec gated_flops]} {incr index} {
    lappend clocks [list gated [clock_net_of_gate $gate]]
  }
  for {set index 0} {$index < [dict get $spec core_flops]} {incr index} {
    lappend clocks [list core $sticky_net]
  }
  for {set index 0} {$index < [dict get $spec cfg_flops]} {incr index} {
    lappend clocks [list cfg $cfg_net]
  }
  set index 0
  foreach clock $clocks {
    lassign $clock clock_kind net
    set inst [make_cell "${prefix}_flop_${clock_kind}$index" SDFHx1_ASAP7_75t_R]
    [$inst findITerm D] connect [lindex $tie_nets 0]
    [$inst findITerm CLK] connect $net
    [$inst findITerm SE] connect $scan_enable
    lappend cells $inst
    incr index
    dict incr totals flops
  }

  dict incr totals ties [llength [dict get $spec ties]]
  dict incr totals cells [llength $cells]
  set rows [place_island $cells $x $y [dict get $spec width]]
  puts [format "Spare island %s (%s): %d cells in %d rows at %.2f %.2f um%s" $name $kind \
    [llength $cells] $rows $x $y [expr {$gate eq "" ? "" : ", flop on $gate"}]]
}

# Revision field: its four low ties in the band above the middle register
# island, each with an unused high tie beside it
set revision {}
for {set bit 0} {$bit < 4} {incr bit} {
  set low [$block findInst "u_regs.u_metal_revision.u_bit$bit"]
  if {$low eq "NULL"} {
    error "revision tie cell u_regs.u_metal_revision.u_bit$bit is missing"
  }
  set high [make_cell "spare_revision${bit}_tiehi" TIEHIx1_ASAP7_75t_L]
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend revision $low $high
}
place_island $revision $axi_centre [expr {$band_centre + 2.0}] 4.0
dict incr totals ties 4
dict incr totals cells 4

global_connect

# Starting utilization with the spares
# Cell area over the core less the macros, as the floorplan sizes the outline,
# and the points that the spares add in each region
set core [$block getCoreArea]
set free_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu * $dbu)}]
set cell_area 0.0
set spare_area 0.0
set regions [concat [lmap column $plan_columns {list column $column}] [list [list band $plan_band]]]
set region_spares [lrepeat [llength $regions] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  lassign [$inst getLocation] x y
  set index 0
  foreach region $regions {
    lassign [lindex $region 1] x0 y0 x1 y1
    if {$x >= [um $x0] && $x < [um $x1] && $y >= [um $y0] && $y < [um $y1]} {
      lset region_spares $index [expr {[lindex $region_spares $index] + $area}]
    }
    incr index
  }
}
puts [format "Starting utilization: %.2f%% with the spares (%.1f um2 of them), %.2f%% without" \
  [expr {100 * ($cell_area + $spare_area) / $free_area}] $spare_area [expr {100 * $cell_area / $free_area}]]
set index 0
foreach region $regions {
  lassign [lindex $region 1] x0 y0 x1 y1
  set name [expr {$index < [llength $plan_columns] ? "column $index" : "band"}]
  puts [format "Starting utilization: the spares add %.2f points in the %s (%.1f um2 in %.1f um2)" \
    [expr {100 * [lindex $region_spares $index] / (($x1 - $x0) * ($y1 - $y0))}] $name \
    [lindex $region_spares $index] [expr {($x1 - $x0) * ($y1 - $y0)}]]
  incr index
}

puts [format "Spare cells: %d (%d gates, %d ties, %d delay buffers, %d flops) in %d islands" \
  [dict get $totals cells] [dict get $totals gates] [dict get $totals ties] [dict get $totals delays] \
  [dict get $totals flops] [llength $islands]]
