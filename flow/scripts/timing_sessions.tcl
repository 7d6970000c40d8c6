# Worst slacks of a routed database in one timing session, set up as
# SESSION asks, to compare the flow's sessions with sign-off's
#   CORNERS  slow fast (both in one session, as the flow's repair), or one of them
#   WIRES    extract (the flow's extraction) or spef (SPEF, read per corner)
#   ORDER    before (wires before the constraints) or after (constraints first)

set corners $::env(CORNERS)
set library_sets {slow LIBS_SS fast LIBS_FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env([dict get $library_sets $corner]) $::env(LIBS_MACRO)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env([dict get $library_sets $corners]) $::env(LIBS_MACRO)] {
    read_liberty $lib
  }
}
read_db $::env(CHECK_DB)

proc wires {} {
  if {$::env(WIRES) eq "extract"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  } elseif {$::env(WIRES) eq "spef"} {
    foreach corner $::env(CORNERS) {
      if {[llength $::env(CORNERS)] > 1} {
        read_spef -corner $corner $::env(SPEF_[string toupper $corner])
      } else {
        read_spef $::env(SPEF_[string toupper $corner])
      }
    }
  } else {
    error "WIRES must be extract or spef, not $::env(WIRES)"
  }
}

if {$::env(ORDER) eq "before"} {
  wires
} elseif {$::env(ORDER) ne "after"} {
  error "ORDER must be before or after, not $::env(ORDER)"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
wires

# Worst slack per check, and the worst paths
set line "session corners=[join $corners +] wires=$::env(WIRES) order=$::env(ORDER):"
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  if {$corner eq "slow"} {
    append line [format " setup %.2f ps at slow" [worst_slack -max {*}$scene]]
  } else {
    append line [format " hold %.2f ps at fast" [worst_slack -min {*}$scene]]
  }
}
puts $line
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  report_checks -path_delay $delay {*}$scene -format full_clock_expanded -fields {slew cap} -digits 2
}
