# combinational cells between a payload port and its registers, towards the registers from
# m_axis_tready and back from the outputs
proc payload_cone {net direction} {
  set cells [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $cells $inst] || [$master isBlock] || [$master isSequential]} continue
        if {$direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        dict set cells $inst 1
        foreach other [$inst getITerms] {
          if {($direction eq "out" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cells]
}

proc payload_cells {block port_names} {
  set cells [dict create]
  foreach name $port_names {
    set net [[$block findBTerm $name] getNet]
    foreach inst [payload_cone $net [expr {$name eq "m_axis_tready" ? "out" : "in"}]] {
      dict set cells $inst 1
    }
  }
  return $cells
}
