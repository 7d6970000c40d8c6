# Scan chains stitched by location after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set band_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

# Clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops by clock domain, in a serpentine over 5.4 um bands
set domains {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domains $root [list $band $key $inst]
}
set order {}
dict for {root flops} $domains {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
    lappend order [list $root [lindex $entry 2]]
  }
}

# Chains of near-equal length, in that order
set total [llength $order]
set lockup [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  set previous_root ""
  set previous_flop ""
  for {set index $first} {$index <= $last} {incr index} {
    lassign [lindex $order $index] root flop

    # A lockup latch on the launching clock holds the bit for half a cycle
    # where the chain passes from core_clk flops to cfg_clk flops.
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      lassign [$flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_q_$chain"]
      [$latch findITerm Q] connect $source
      incr latches
    }
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      [$flop findITerm QN] connect $source
    }
    set previous_root $root
    set previous_flop $flop
  }

  # The output port was tied low until now
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set ties {}
    set others 0
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tied
    }
  }
  $port connect $source
  puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}
puts "Scan chains: $total flops, $latches lockup latches"

# New latches need their supplies
global_connect
