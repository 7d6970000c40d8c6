# Worst hold slack into the SRAMs' inputs at one corner, on a routed block

source [file join [file dirname [info script]] routed_session.tcl]
if {$unannotated > 0} {
  fail "$unannotated nets with loads have no parasitics in $::env(SPEF)"
}

# Every input pin of every SRAM, clock aside
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $pins] == 0} {
  fail "no SRAM input pin found"
  exit 1
}

set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  fail "no hold check at [llength $pins] SRAM input pins"
  exit 1
}
set path [lindex $paths 0]
set slack [expr {[get_property $path slack]}]
puts [format "sram_hold: %d SRAM input pins at the %s corner, worst hold %+.1f ps at %s" [llength $pins] $corner \
  $slack [get_full_name [get_property $path endpoint]]]
if {$slack < 0} {
  fail "hold into an SRAM misses by [format %.1f [expr {-$slack}]] ps"
}
if {$failures > 0} {
  exit 1
}
