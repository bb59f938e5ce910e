read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  if {[llength $faults] <= 20} {
    puts "FAIL $text"
  }
}

proc box_um {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $dbu}] }
}

# macros, placement blockages and routing obstructions, which the revision leaves as they are
set facts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend facts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_um [$inst getBBox]] [$inst getPlacementStatus]"
  }
}
foreach blockage [$block getBlockages] {
  lappend facts "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_um [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend facts "obstruction [[$box getTechLayer] getName] [box_um $box]"
}

# spares in place, since the revision may not consume them, and the decap count
set decaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    set ties [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]
    }]
    lappend facts "spare [$inst getName] $master [$inst getOrient] [box_um [$inst getBBox]] [lsort $ties]"
  } elseif {[string match *__decap_* $master]} {
    incr decaps
  }
}
lappend facts "decaps $decaps"
set facts [lsort $facts]
set file [open $::env(CHECK_FACTS) w]
puts $file [join $facts \n]
close $file
if {![info exists ::env(BASE_FACTS)]} {
  puts "eco check: facts of $::env(CHECK_DB) written to $::env(CHECK_FACTS)"
  exit
}

set file [open $::env(BASE_FACTS)]
set base_facts [split [string trim [read $file]] \n]
close $file
# The decap count matches the base's, except where CHECK_DECAP_LOSS allows the revision to
# remove that share of the base's decaps (the compact's east form makes room for its grown
# cells so); it never adds any.
set loss 0.0
if {[info exists ::env(CHECK_DECAP_LOSS)]} {
  set loss [expr {double($::env(CHECK_DECAP_LOSS))}]
}
set base_decaps [lsearch -inline -glob $base_facts "decaps *"]
set decap_facts [list $base_decaps "decaps $decaps"]
if {$base_decaps eq ""} {
  fault "the base's facts have no decap count"
} else {
  set before [lindex $base_decaps 1]
  if {$decaps > $before || $decaps < $before * (1.0 - $loss)} {
    fault [format "%d decaps against the base's %d: more than the base's, or fewer by more than %.1f%%" $decaps $before [expr {100 * $loss}]]
  } else {
    puts [format "eco check: %d decaps against the base's %d (%d removed, %.2f%%, at most %.1f%% allowed)" \
      $decaps $before [expr {$before - $decaps}] [expr {100.0 * ($before - $decaps) / $before}] [expr {100 * $loss}]]
  }
}
foreach fact $base_facts {
  if {$fact ni $facts && $fact ni $decap_facts} {
    fault "the base's $fact is gone"
  }
}
foreach fact $facts {
  if {$fact ni $base_facts && $fact ni $decap_facts} {
    fault "$fact is new"
  }
}

# Payload pins as the interface manual tables them, each in the band below the keep-out. A
# level with a band of its own has its table in a file of its own, without the section heading.
set pin_table doc/interface.rst
if {[info exists ::env(CHECK_PIN_TABLE)]} {
  set pin_table $::env(CHECK_PIN_TABLE)
}
set file [open $pin_table]
set manual [read $file]
close $file
set section [string range $manual [expr {max(0, [string first "\nPayload-east revision\n" $manual])}] end]
set rows [regexp -all -inline {\* - ``(m_axis_[^`]+)``\s+- (\w+)\s+- (\d+)\s+- ([0-9,.]+)} $section]
if {[llength $rows] != 5 * 51} {
  fault "the interface manual tables [expr {[llength $rows] / 5}] payload pins, not 51"
}
set die [$block getDieArea]
set band ""
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] != [$die xMax]} continue
  if {[$blockage isSoft]} {
    set band $box
  } elseif {[$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$band eq "" || $keepout eq ""} {
  error "eco check: no east band or keep-out"
}
set placed {}
foreach {row name edge order position} $rows {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
    fault "$name has no single pin"
    continue
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
  if {$edge ne "east" || [$shape xMax] != [$die xMax]} {
    fault "$name is not on the east edge"
  }
  if {[[$shape getTechLayer] getName] ne "met3"} {
    fault "$name is on [[$shape getTechLayer] getName], not met3"
  }
  if {abs($y - [string map {, {}} $position]) > 0.005} {
    fault [format "%s is at y = %.3f um, not %s" $name $y $position]
  }
  if {[$shape yMin] < [$band yMin] || [$shape yMax] > [$keepout yMin]} {
    fault "$name lies outside the band below the keep-out"
  }
  lappend placed [list $y $order $name]
}
set order 0
foreach pin [lsort -real -index 0 $placed] {
  if {[lindex $pin 1] != [incr order]} {
    fault "[lindex $pin 2] is pin $order from the south, not [lindex $pin 1]"
  }
}

if {[llength $faults]} {
  error "[llength $faults] faults of the payload-east revision"
}
puts "eco check: macros, blockages, obstructions and spares as in the base, decaps within their allowance, 51 payload pins as the interface manual tables them"
