# Scan flops in place of the plain ones, enable on scan_en

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is made anew under
# its own name and wired as before. SI stays open until the chains are
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

# No plain flop may stay behind, but for the reset synchronizers
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASR* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}

source [file join [file dirname [info script]] reset_bypass.tcl]
