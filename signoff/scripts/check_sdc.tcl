#!/usr/bin/env tclsh
# The hand-off constraints of one mode against the project's own, endpoint by endpoint
#   tclsh check_sdc.tcl MODE PROJECT_TABLE HANDOFF_TABLE
# The tables come from sdc_slacks.tcl on the hand-off netlist and parasitics.

lassign $argv mode project_table handoff_table

# The hand-off file gives every delay to a thousandth of a ps, so slacks may
# differ by rounding alone.
set limit 0.5

set failures {}
proc read_table {path label} {
  set rows {}
  set input [open $path r]
  foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line pin setup hold
    if {$pin eq "warning"} {
      lappend ::failures "$label constraints: $setup"
    } elseif {[llength $line] != 3} {
      lappend ::failures "$path: unreadable line '$line'"
    } else {
      dict set rows $pin [list $setup $hold]
    }
  }
  close $input
  return $rows
}

# An endpoint without a check (INF), or missing from one table because its
# inputs are constant, has no slack.
proc number {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : "none"}
}

set project [read_table $project_table project]
set handoff [read_table $handoff_table hand-off]
set compared 0
set largest 0.0
set differing {}
set worst {setup 1e9 hold 1e9}
set timed 0
foreach pin [lsort -unique [concat [dict keys $project] [dict keys $handoff]]] {
  set ours [expr {[dict exists $project $pin] ? [dict get $project $pin] : {none none}}]
  set theirs [expr {[dict exists $handoff $pin] ? [dict get $handoff $pin] : {none none}}]
  set counted 0
  foreach check {setup hold} mine $ours other $theirs {
    set mine [number $mine]
    set other [number $other]
    if {$mine eq "none" || $other eq "none"} {
      if {$mine ne $other} {
        lappend differing "$pin $check: project $mine, hand-off $other"
      }
      continue
    }
    incr compared
    set counted 1
    set gap [expr {abs($mine - $other)}]
    set largest [expr {max($largest, $gap)}]
    dict set worst $check [expr {min([dict get $worst $check], $mine)}]
    if {$gap > $limit} {
      lappend differing [format "%s %s: project %.2f ps, hand-off %.2f ps" $pin $check $mine $other]
    }
  }
  incr timed $counted
}
if {!$compared} {
  lappend failures "$mode: no timed endpoint in $project_table"
}
if {[llength $differing]} {
  lappend failures "$mode: [llength $differing] slacks differ by more than $limit ps, among them: [join [lrange $differing 0 4] {; }]"
}
foreach failure $failures {
  puts "FAIL sdc: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "sdc: %s, %d slacks of %d timed endpoints equal within %.1f ps (largest gap %.2f ps); worst setup %.2f ps, hold %.2f ps" \
  $mode $compared $timed $limit $largest [dict get $worst setup] [dict get $worst hold]]
