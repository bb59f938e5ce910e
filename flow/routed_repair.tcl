# Slew and capacitance on the routed wires. Where extraction finds a net over its limit that the
# estimates passed (a buf_1 whose 43 um connection routed to 122 um, a 1.3 mm net from one
# buf_12), the net's driver is sized or the net buffered with every other net held, and its
# paths are repaired for timing. The cells are legalized, and the nets of every cell that changed
# or moved are routed again by the caller's route command. A cell of the layout moved further
# than move_limit um stops the stage, since rows packed with decaps can push a grown cell far
# along its row. The layout's extraction reads slews up to 15% below sign-off's (0.53 against
# 0.607 ns, and under 0.5 against 0.539 ns), so nets are judged and repaired against judged_slew
# (ns), below the SDC's limit, which is set again afterwards. Returns the count of nets that
# were over.
proc repair_routed_limits {report setup_margin move_limit route_command judged_slew sdc_slew} {
  global block platform
  set dbu [$block getDbUnitsPerMicron]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set_max_transition $judged_slew [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report
  set over [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    # the macros' address and mask pins are held to the SDC's limit at their drivers' nets
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] && ![string match *u_macro/* $pin_name]} {
      dict set over [get_full_name [get_nets -of_objects [get_pins $pin_name]]] 1
    }
  }
  close $file
  puts "routed repair: [dict size $over] nets over $judged_slew ns of slew or their capacitance limit: [dict keys $over]"
  if {![dict size $over]} {
    set_max_transition $sdc_slew [current_design]
    return 0
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $over [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  set farthest 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq $now} continue
      lassign [lindex [dict get $before $name] 1] x0 y0
      lassign [$inst getLocation] x1 y1
      set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts [format "routed repair: the farthest cell moved %.1f um" [expr {double($farthest) / $dbu}]]
  if {$farthest > $move_limit * $dbu} {
    error "routed repair: a cell moved further than $move_limit um"
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routed repair: [dict size $touched] nets routed again"
  global_route -end_incremental
  uplevel #0 $route_command
  set_max_transition $sdc_slew [current_design]
  return [dict size $over]
}
