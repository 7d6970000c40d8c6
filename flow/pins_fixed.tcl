# Pins from a table: every signal pin on the layer and at the place that
# PIN_TABLE gives (a final layout's pins, taken by
# flow/scripts/pin_locations.py), placed with the outline and FIRM, so that
# the pin placer never runs and every later step leaves them in place.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set table [open $::env(PIN_TABLE) r]
set placed 0
set listed {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    error "$::env(PIN_TABLE): unreadable row '$line'"
  }
  lassign $line name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $::env(PIN_TABLE) is not a port"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin $name: no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  lappend listed $name
  incr placed
}
close $table

# Every signal port must have its row
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $listed} {
    error "port [$bterm getName] has no row in $::env(PIN_TABLE)"
  }
}
puts "Pins: $placed signal pins placed from $::env(PIN_TABLE)"
