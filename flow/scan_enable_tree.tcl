# Buffer tree for scan_en, built on the placed flops

# scan_en is held by case analysis in functional mode, so timing repair sees
# no reason to buffer it. Each level groups up to 24 loads in placement
# order and drives them from a buffer at their centre.
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set group_size 24
set band_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

# The net that reaches the SE pins, behind any port buffer
set root ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [[$inst findITerm SE] getNet]
    break
  }
}
if {$root eq "" || $root eq "NULL"} {
  error "no scan flop reaches scan_en"
}
set level 0
set created 0
while {1} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set band [expr {$y / $band_height}]
      lappend loads [list $band [expr {$band % 2 ? -$x : $x}] $iterm $x $y]
    }
  }
  if {[llength $loads] <= $group_size} {
    break
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  incr level
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set name "scan_en_L${level}_[incr created]"
    set net [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block $buffer $name]
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $load 3]}]
      set y [expr {$y + [lindex $load 4]}]
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
  }
}
puts "Scan enable tree: $created buffers in $level levels"

# New buffers need their supplies
global_connect
