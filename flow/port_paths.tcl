# Input port paths of the grade: port flop cell and low-Vt buffers

# The buffers from each input pin to its port flop's D pin, and the flop
proc input_port_path {block port} {
  set net [[$block findBTerm $port] getNet]
  set buffers {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return [list $buffers $inst]
      }
      if {[string match BUF* $master]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return [list $buffers ""]
    }
    lappend buffers $next
    set net [[$next findITerm Y] getNet]
  }
}

proc input_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^in_(valid|start|sample\[\d+\])$} [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# A port path's setup at the slow corner and hold at the fast one trade
# against each other through the delay of its buffers. Low-Vt buffers slow
# down less from the fast corner to the slow one than regular ones, so the
# same hold delay costs less setup. The swap keeps each cell's footprint,
# and a routed path needs no new wires.
proc input_port_buffers_lvt {block} {
  set db [ord::get_db]
  set swapped 0
  foreach port [input_ports $block] {
    lassign [input_port_path $block $port] buffers flop
    foreach buffer $buffers {
      set master [[$buffer getMaster] getName]
      if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} low]} {
        continue
      }
      set twin [$db findMaster $low]
      if {$twin eq "NULL"} {
        error "no low-Vt twin $low of $master"
      }
      $buffer swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}

proc input_port_flops {block cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no port flop cell $cell"
  }
  set swapped 0
  foreach port [input_ports $block] {
    lassign [input_port_path $block $port] buffers flop
    if {$flop eq ""} {
      error "no port flop behind $port"
    }
    if {[[$flop getMaster] getName] ne $cell} {
      $flop swapMaster $master
      incr swapped
    }
  }
  return $swapped
}
