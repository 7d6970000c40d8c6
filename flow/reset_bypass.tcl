# Reset bypass muxes without their consensus term

# Synthesis builds the scan bypass of each reset synchronizer as OA222: a mux
# with the consensus term (reset_n_in | stages[1]) added. With scan_mode held
# at 0 that term passes the raw reset only logically masked, and the crossing
# check, which follows constants through the cells, sees the raw reset reach
# every register behind the synchronizer. Each such mux is rebuilt as OA22
# from its two select terms, which is the same function.
set block [ord::get_db_block]
set plain [[ord::get_db] findMaster OA22x2_ASAP7_75t_R]
set select [$block findNet scan_mode]
set rebuilt 0
foreach select_pin [$select getITerms] {
  set mux [$select_pin getInst]
  if {![string match OA222* [[$mux getMaster] getName]]} {
    continue
  }
  set terms {}
  foreach term {A B C} {
    lappend terms [list [[$mux findITerm ${term}1] getNet] [[$mux findITerm ${term}2] getNet]]
  }

  # The select terms each hold one net of the select; the consensus term
  # holds only nets that the other two hold as well.
  set kept {}
  foreach term $terms {
    set others [concat {*}[lsearch -all -inline -not -exact $terms $term]]
    if {[lsearch -exact $others [lindex $term 0]] < 0 || [lsearch -exact $others [lindex $term 1]] < 0} {
      lappend kept $term
    }
  }
  if {[llength $kept] != 2} {
    error "[$mux getName] is no bypass mux with a consensus term"
  }

  set output [[$mux findITerm Y] getNet]
  set name [$mux getName]
  odb::dbInst_destroy $mux
  set cell [odb::dbInst_create $block $plain $name]
  foreach pin {A1 A2 B1 B2} net [concat {*}$kept] {
    [$cell findITerm $pin] connect $net
  }
  [$cell findITerm Y] connect $output
  incr rebuilt
}
puts "Reset bypass: $rebuilt muxes rebuilt without their consensus term"
