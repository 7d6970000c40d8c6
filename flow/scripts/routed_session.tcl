# Routed block at one corner, with its extracted wires, for the timing reports
# of checks.mk: sets corner and unannotated, and defines fail

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# One corner a session, with the routed database and its extracted wires
set corner $::env(CORNER)
set library_sets {slow LIBS_SS fast LIBS_FF}
if {![dict exists $library_sets $corner]} {
  error "CORNER must be slow or fast, not $corner"
}
foreach lib [concat $::env([dict get $library_sets $corner]) $::env(LIBS_MACRO)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The constraints ask for clock arrivals while they are read, so the wires
# are read again once the loads are set, as sign-off does.
read_spef $::env(SPEF)

# Every net with a load must have its wires. Outputs that drive nothing,
# such as unused SRAM data bits, have none in the file and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "cannot read the parasitic annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set unannotated 0
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin $pins {
    if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
      incr unannotated
      break
    }
  }
}
