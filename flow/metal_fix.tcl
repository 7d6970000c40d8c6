# Metal-only fix on a routed database: the connection changes of FIX_FILE,
# with only the nets that they touch routed again

define_corners slow fast
foreach lib [concat $::env(LIBS_SS) $::env(LIBS_MACRO)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(LIBS_MACRO)] {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc stop {message} {
  puts "METAL FIX STOP: $message"
  exit 1
}

# Names as a fix file gives them; the database keeps bus brackets escaped
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_pin {where inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $inst_name]]
  }
  if {$inst eq "NULL"} {
    stop "$where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    stop "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    stop "$where: $inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

# A net by its name, or as INST/PIN: the net on that pin in the start database
proc find_net {where name} {
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set net [[find_pin $where $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
      stop "$where: $name is on no net"
    }
    return $net
  }
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    stop "$where: no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    stop "$where: $name is a supply net"
  }
  return $net
}

# Fix file: every name is looked up in the start database before any edit.
# A net that the fix creates must be declared before its first use, under a
# name that the start lacks.
proc existing_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  return $net
}

set edits {}
set new_nets {}
set fix [open $::env(FIX_FILE)]
set number 0
while {[gets $fix line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set where "[file tail $::env(FIX_FILE)] line $number"
  lassign $words verb inst_name pin_name net_name
  if {$verb eq "net" && [llength $words] == 2} {
    set net_name $inst_name
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $net_name]} {
      stop "$where: new net $net_name must be a plain name (letters, digits, underscores)"
    }
    if {[existing_net $net_name] ne "NULL"} {
      stop "$where: new net $net_name already exists in the start database"
    }
    if {$net_name in $new_nets} {
      stop "$where: new net $net_name is declared twice"
    }
    lappend new_nets $net_name
    lappend edits [list $where net NULL NULL $net_name]
  } elseif {$verb eq "disconnect" && [llength $words] == 3} {
    lappend edits [list $where disconnect [find_pin $where $inst_name $pin_name] NULL {}]
  } elseif {$verb eq "connect" && [llength $words] == 4} {
    set iterm [find_pin $where $inst_name $pin_name]
    if {$net_name in $new_nets} {
      lappend edits [list $where connect $iterm NULL $net_name]
    } else {
      lappend edits [list $where connect $iterm [find_net $where $net_name] {}]
    }
  } else {
    stop "$where: \"[string trim $line]\" is not a connection change (disconnect INST PIN, or connect INST PIN NET)"
  }
}
close $fix
if {[llength $edits] == 0} {
  stop "$::env(FIX_FILE) holds no change"
}
puts "Fix file [file tail $::env(FIX_FILE)]: [llength $edits] changes[expr {[llength $new_nets] ? ", [llength $new_nets] of them new nets" : ""}]"

# Cells and wires before the edits
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $places
}

proc wire_data {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set wires [$net getName] $data
  }
  return $wires
}

set places_before [cell_places $block]
set wires_before [wire_data $block]
puts "Start: [dict size $places_before] instances, [dict size $wires_before] routed nets"

# Paths through the changed nets and through each input of the cells that
# they feed: setup at the slow corner, hold at the fast one. A tie net is a
# constant, so only the other inputs of its loads have timed paths.
proc report_fix_paths {label nets} {
  foreach {corner delay} {slow max fast min} {
    foreach net $nets {
      puts "$label, $delay delay at the $corner corner through [$net getName]:"
      report_checks -path_delay $delay -corner $corner -through [get_nets [$net getName]] -digits 1
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        foreach iterm [[$load getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [pin_name $iterm]
            set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_pins $pin] -group_path_count 1]
            if {[llength $paths] == 0} {
              puts [format "%s, %s %s: %-36s no timed path" $label $corner $delay $pin]
            } else {
              set path [lindex $paths 0]
              puts [format "%s, %s %s: %-36s slack %7.1f ps from %s to %s" $label $corner $delay $pin \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
            }
          }
        }
      }
    }
  }
}

proc extract {spef} {
  global rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# The start's paths
set touched_before {}
foreach edit $edits {
  lassign $edit where verb iterm net
  if {$verb eq "net"} {
    continue
  }
  foreach one [list [$iterm getNet] $net] {
    if {$one ne "NULL" && $one ni $touched_before} {
      lappend touched_before $one
    }
  }
}
extract $::env(REPORTS)/metal_fix_start.spef
report_fix_paths "Before" $touched_before

# Edits. Spare and revision cells are dont_touch, and the database refuses
# to change their pins while they are, so each edit lifts it and puts it back.
global_route -start_incremental
set touched [dict create]
set created [dict create]
set opened {}
set driven {}
foreach edit $edits {
  lassign $edit where verb iterm net new_name
  if {$verb eq "net"} {
    set net [odb::dbNet_create $block $new_name]
    if {$net eq "NULL"} {
      stop "$where: the database refused new net $new_name"
    }
    dict set created $new_name $net
    dict set touched $new_name $net
    puts "Created net $new_name"
    continue
  }
  if {$new_name ne ""} {
    set net [dict get $created $new_name]
  }
  set name [pin_name $iterm]
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL"} {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  if {$verb eq "disconnect"} {
    if {$old eq "NULL"} {
      stop "$where: $name is already open"
    }
    $iterm disconnect
    dict set touched [$old getName] $old
    if {[$iterm isInputSignal]} {
      lappend opened $iterm
    }
    puts "Disconnected $name from [$old getName]"
  } else {
    if {$old ne "NULL"} {
      stop "$where: $name is on [$old getName]; disconnect it first"
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    if {[$iterm isOutputSignal]} {
      lappend driven $net
    }
    puts "Connected $name to [$net getName]"
  }
  foreach {object value} $held {
    $object setDoNotTouch $value
  }
}

# One driver on every net that has loads; every new net and every net that
# the fix gave a driver has a load; no input that the fix opened stays open
dict for {name net} $touched {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [pin_name $iterm]
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      lappend loads [$bterm getName]
    }
  }
  if {[llength $drivers] > 1} {
    stop "$name would have [llength $drivers] drivers: [join $drivers {, }]"
  }
  if {[llength $drivers] == 0 && [llength $loads] > 0} {
    stop "$name would have loads and no driver: [join $loads {, }]"
  }
  if {[llength $loads] == 0 && ([dict exists $created $name] || $net in $driven)} {
    stop "$name would have [expr {[llength $drivers] ? "[lindex $drivers 0] driving nothing" : "no driver and no load"}]"
  }
  puts "Net $name: [expr {[llength $drivers] ? [lindex $drivers 0] : "no driver"}] to [expr {[llength $loads] ? [join $loads {, }] : "no load"}]"
}
foreach iterm $opened {
  if {[$iterm getNet] eq "NULL"} {
    stop "input [pin_name $iterm] would be left open"
  }
}

# Routing of the changed nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count $::env(THREADS)
set drc_report $::env(REPORTS)/metal_fix_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
global_connect

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "Routing violations: $violations"

# Every instance keeps its master, place, orientation and status
set places_after [cell_places $block]
set changed {}
dict for {name record} $places_before {
  if {![dict exists $places_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $places_after $name] ne $record} {
    lappend changed "$name was $record, is [dict get $places_after $name]"
  }
}
dict for {name record} $places_after {
  if {![dict exists $places_before $name]} {
    lappend changed "$name added"
  }
}
foreach change [lrange $changed 0 19] {
  puts "Cell change: $change"
}
if {[llength $changed] > 0} {
  stop "[llength $changed] instances added, removed, resized or moved"
}
puts "Instances: [dict size $places_after], none added, removed, resized or moved"

# Nets whose wires differ from the start's. The router may take up
# neighbouring wires to make room, so these can be more than the changed ones.
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    stop "$name is not routed"
  }
}
set wires_after [wire_data $block]
set rerouted 0
set neighbours 0
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set was [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : "none"}]
  set now [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : "none"}]
  if {$was eq $now} {
    continue
  }
  incr rerouted
  if {[dict exists $touched $name]} {
    puts "Rerouted: $name (changed)"
  } else {
    puts "Rerouted: $name (neighbour)"
    incr neighbours
  }
}
puts "Metal fix: [llength $edits] changes on [dict size $touched] nets[expr {[dict size $created] ? " ([dict size $created] new)" : ""}], $rerouted nets rerouted ($neighbours neighbours)"

write_db $::env(RESULTS)/6_1_fill.odb

# The fixed layout's paths
extract $::env(REPORTS)/metal_fix.spef
report_fix_paths "After" [dict values $touched]
foreach corner {slow fast} {
  puts "After, $corner corner: setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
