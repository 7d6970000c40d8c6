#!/usr/bin/env tclsh
# Equivalence of a layout netlist with the RTL: gatesyn writes the reference, eqcheck proves it
#   tclsh tools/equiv.tcl WORK NETLIST STAGES ROTATORS THREADS
# RTL_FILES, LIBS_SS and LIBS_MACRO come from the environment.

lassign $argv work netlist stages rotators threads

# eqcheck refuses paths through links and inputs in its own folder
file mkdir $work
set work [file normalize $work]
file delete -force $work/in
file mkdir $work/in
set libs [concat $::env(LIBS_SS) $::env(LIBS_MACRO)]

# The scan outputs exist only in the layout, so both sides lose them.
set input [open $netlist r]
set text [read $input]
close $input
set ports [regsub {,\s*scan_out\M} $text {}]
if {$ports eq $text} {
  puts stderr "equiv: no scan_out in the port list of $netlist"
  exit 1
}
set stripped [regsub {\moutput\s+\[7:0\]\s+scan_out\s*;} $ports {wire [7:0] scan_out;}]
if {$stripped eq $ports} {
  puts stderr "equiv: no scan_out declaration in $netlist"
  exit 1
}

# A metal fix holds new registers in spare flops: EQUIV_REGISTERS names a
# file of lines "RTL_REGISTER INSTANCE", and each instance takes the name
# that synthesis gave the register in the netlist beside the stages, so that
# eqcheck pairs them by name.
if {[info exists ::env(EQUIV_REGISTERS)] && $::env(EQUIV_REGISTERS) ne ""} {
  set synthesized [file join [file dirname $stages] cde_engine.v]
  set mapped_file [open $synthesized r]
  set mapped [read $mapped_file]
  close $mapped_file
  set map [open $::env(EQUIV_REGISTERS) r]
  foreach line [split [read $map] "\n"] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} {
      continue
    }
    if {[llength $words] != 2} {
      puts stderr "equiv: \"$line\" in $::env(EQUIV_REGISTERS) is not RTL_REGISTER INSTANCE"
      exit 1
    }
    lassign $words register instance
    set names [regexp -all -inline "\\\\[string map {[ \\[ ] \\] . \\. $ \\$} $register](?:\\$\\S*)?(?=\\s)" $mapped]
    set names [lsort -unique $names]
    if {[llength $names] != 1} {
      puts stderr "equiv: register $register names [llength $names] instances in $synthesized"
      exit 1
    }
    set register [string range [lindex $names 0] 1 end]
    set pattern "(\\n\\s*\\w+\\s+)[string map {[ \\[ ] \\] . \\. $ \\$} $instance](\\s*\\()"
    set count [regsub -all $pattern $stripped "\\1\\\\$register \\2" stripped]
    if {$count != 1} {
      puts stderr "equiv: instance $instance is declared $count times in $netlist"
      exit 1
    }
    puts "equiv: $instance holds $register"
  }
  close $map
}
set output [open $work/in/net.v w]
puts -nonewline $output $stripped
close $output

set command [list gatesyn ref --top cde_engine -G ROTATORS=$rotators --threads $threads \
  --remove-port scan_out -o $work/in/ref.v --findings $work/in/findings.txt]
foreach lib $libs {
  lappend command --lib $lib
}
exec {*}$command {*}$::env(RTL_FILES) >@ stdout 2>@ stderr
file copy $stages $work/in/stages

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'cde_engine'"
puts $job "verilog_design2_top: 'cde_engine'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'cfg_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 1500"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

cd $work
# eqcheck ends 0 on a proof, 1 on a difference and 2 without an answer; only 0 passes
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 1} {
    puts stderr "equiv: [file tail $netlist] differs from the RTL (eqcheck ended 1)"
  } elseif {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 2} {
    puts stderr "equiv: eqcheck gave no answer on [file tail $netlist] (ended 2)"
  } else {
    puts stderr "equiv: eqcheck did not run on [file tail $netlist] ($message)"
  }
  exit 1
}
puts "equiv: [file tail $netlist] equals the RTL"
