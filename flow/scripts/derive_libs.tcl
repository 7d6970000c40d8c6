#!/usr/bin/env tclsh
# RVT and LVT library set, derived from the installed ASAP7 platform
#   tclsh flow/scripts/derive_libs.tcl PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
  puts stderr "usage: derive_libs.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv platform out
set vts {RVT LVT}
set corners {SS TT FF}
set groups {AO INVBUF OA SIMPLE SEQ}
set macro fakeram7_2048x39

file mkdir $out/lib $out/lef $out/gds

proc fail {message} {
  puts stderr "derive_libs: $message"
  exit 1
}

# Liberty, one file per group, Vt and corner
proc copy_liberty {source target} {
  set input [open $source rb]
  if {[string match *.gz $source]} {
    zlib push gunzip $input
  }
  set text [read $input]
  close $input
  set output [open $target wb]
  puts -nonewline $output $text
  close $output
  return $text
}

set cells {}
set manifest {}
foreach corner $corners {
  set files {}
  foreach vt $vts {
    foreach group $groups {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      # the kit ships a second SIMPLE RVT FF view; the 211120 release matches every other group
      set found [lsort [lsearch -all -inline -not $found *_250407.*]]
      if {[llength $found] != 1} {
        fail "expected one $group $vt $corner Liberty file, found [llength $found]"
      }
      set source [lindex $found 0]
      set name [file rootname [file tail $source]]
      if {![string match *.lib $name]} {
        set name [file tail $source]
      }
      set target $out/lib/$name
      set text [copy_liberty $source $target]
      foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        lappend cells $cell
      }
      lappend files $target
    }
  }
  dict set manifest $corner $files
}

set macro_lib $out/lib/$macro.lib
file copy -force $platform/lib/NLDM/$macro.lib $macro_lib

# Physical views
file copy -force $platform/lef/asap7_tech_1x_201209.lef $out/lef/
foreach tag {R L} {
  file copy -force $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef $out/lef/
  file copy -force $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds $out/gds/
}
file copy -force $platform/lef/$macro.lef $out/lef/

# No SLVT cell may reach any step
set slvt [lsearch -all -inline -regexp $cells {_SL$}]
if {[llength $slvt] > 0} {
  fail "SLVT cells in the derived set: [lrange $slvt 0 4]"
}
foreach view [glob $out/lef/*.lef $out/lib/*.lib] {
  set handle [open $view r]
  set text [read $handle]
  close $handle
  if {[regexp {_ASAP7_75t_SL\M} $text]} {
    fail "SLVT cell named in [file tail $view]"
  }
}
foreach vt $vts tag {R L} {
  set count [llength [lsearch -all -regexp $cells "_$tag\$"]]
  if {$count == 0} {
    fail "no $vt cells found"
  }
  puts "derive_libs: $vt [expr {$count / [llength $corners]}] cells per corner"
}

# Make include for the flow and synthesis
set mk [open $out/libs.mk w]
puts $mk "LIBS_DIR := [file normalize $out]"
foreach corner $corners {
  puts $mk "LIBS_$corner := [join [lmap file [dict get $manifest $corner] {file normalize $file}]]"
}
puts $mk "LIBS_MACRO := [file normalize $macro_lib]"
puts $mk "LIBS_TECH_LEF := [file normalize $out/lef/asap7_tech_1x_201209.lef]"
puts $mk "LIBS_CELL_LEF := [file normalize $out/lef/asap7sc7p5t_28_R_1x_220121a.lef]"
puts $mk "LIBS_EXTRA_LEF := [file normalize $out/lef/asap7sc7p5t_28_L_1x_220121a.lef]"
puts $mk "LIBS_MACRO_LEF := [file normalize $out/lef/$macro.lef]"
puts $mk "LIBS_CELL_GDS := [file normalize $out/gds/asap7sc7p5t_28_R_220121a.gds] [file normalize $out/gds/asap7sc7p5t_28_L_220121a.gds]"
close $mk
puts "derive_libs: wrote $out/libs.mk"
