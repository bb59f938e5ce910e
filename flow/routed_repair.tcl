# Slew and capacitance on the routed wires. Where extraction finds a net over its limit that the
# estimates passed (a buf_1 whose 43 um connection routed to 122 um, a 1.3 mm net from one
# buf_12), the net's driver is sized up or, where it is no buffer or inverter, the net buffered,
# with every other net held, and its paths are repaired for timing. The cells are legalized, and the nets of every cell that changed
# or moved are routed again by the caller's route command. A cell that the legalization moves
# further than move_limit um stops the stage, since rows packed with decaps can push a grown cell
# far along its row; the repair's own moves of the drivers that it sizes on the nets over (a
# buffer slid 37 um along its net as it was sized) are reported and left. The layout's extraction reads slews up to 15% below sign-off's (0.53 against
# 0.607 ns, and under 0.5 against 0.539 ns), so nets are judged and repaired against judged_slew
# (ns), below the SDC's limit, which is set again afterwards. timing_options go to the setup
# repair. Returns the count of nets that were over.
#
# The timer gives no slew to a net that case analysis holds constant, such as the scan enable and
# the test mode and the trees that fan them out, while sign-off judges every net in both modes.
# The nets are therefore judged, and repaired for slew, with every set_case_analysis of the
# constraints (SDC) taken off; the cases are set again for the setup repair and on return.

# the object expressions and values of the constraints' set_case_analysis lines
proc sdc_case_analysis {sdc} {
  set cases {}
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+(.+)$} $line -> value objects]} {
      lappend cases $value [string trim $objects]
    }
  }
  close $file
  return $cases
}

proc free_case_analysis {cases} {
  foreach {value objects} $cases {
    uplevel #0 [list eval unset_case_analysis $objects]
  }
}

proc restore_case_analysis {cases} {
  foreach {value objects} $cases {
    uplevel #0 [list eval set_case_analysis $value $objects]
  }
}

proc repair_routed_limits {report setup_margin move_limit route_command judged_slew sdc_slew {timing_options {}}} {
  global block platform
  set dbu [$block getDbUnitsPerMicron]
  set cases [sdc_case_analysis $::env(SDC)]
  if {![llength $cases]} {
    error "routed repair: $::env(SDC) has no set_case_analysis, so the test inputs' nets would be judged as the constraints leave them"
  }
  extract_for_timing $platform/rcx_patterns.rules
  free_case_analysis $cases
  puts "routed repair: nets judged with [expr {[llength $cases] / 2}] case analyses of $::env(SDC) taken off"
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
    restore_case_analysis $cases
    set_max_transition $sdc_slew [current_design]
    return 0
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # A buffer or inverter that drives a net over is sized up, to at least twice its drive, which
  # mends the slew and speeds the path. Buffering a long routed net for slew instead put a chain
  # of buffers on a payload output of the compact's east form and took its path from +0.2 to
  # -5.8 ns. Other drivers' nets go to the slew repair, with every other net held.
  global_route -start_incremental
  set sizes {buf {1 2 4 6 8 12 16} clkbuf {1 2 4 8 16} inv {1 2 4 6 8 12 16} clkinv {1 2 4 8 16}}
  set others [dict create]
  dict for {name unused} $over {
    set driver ""
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    set bigger ""
    if {$driver ne "" && ![$driver isDoNotTouch] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
      foreach step [dict get $sizes $family] {
        if {$bigger eq "" && $step >= 2 * $size} {
          set bigger sky130_fd_sc_hd__${family}_$step
        }
      }
    }
    if {$bigger ne ""} {
      puts "routed repair: $name: [$driver getName] [[$driver getMaster] getName] to $bigger"
      $driver swapMaster [[ord::get_db] findMaster $bigger]
    } else {
      dict set others $name 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $others [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  if {[dict size $others]} {
    puts "routed repair: [dict size $others] nets to the slew repair: [dict keys $others]"
    repair_design -slew_margin 20 -cap_margin 10
  }
  restore_case_analysis $cases
  foreach net $held {
    if {[dict exists $over [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  repair_timing -setup -setup_margin $setup_margin {*}$timing_options
  foreach net $held {
    $net setDoNotTouch 0
  }
  set repaired [dict create]
  foreach inst [$block getInsts] {
    dict set repaired [$inst getName] [$inst getLocation]
  }
  detailed_placement
  check_placement -verbose

  # the farthest move by the repair (before legalization) and by the legalization
  set touched [dict create]
  set farthest [dict create repair {0 ""} legalization {0 ""}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lassign [$inst getLocation] x2 y2
    lassign [dict get $repaired $name] x1 y1
    set steps [list legalization [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    if {[dict exists $before $name]} {
      lassign [lindex [dict get $before $name] 1] x0 y0
      lappend steps repair [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    foreach {step moved} $steps {
      if {$moved > [lindex [dict get $farthest $step] 0]} {
        set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
        dict set farthest $step [list $moved "$name ([[$inst getMaster] getName], was $was)"]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {step move} $farthest {
    puts [format "routed repair: the farthest cell moved by the %s %.1f um: %s" $step \
      [expr {double([lindex $move 0]) / $dbu}] [lindex $move 1]]
  }
  if {[lindex [dict get $farthest legalization] 0] > $move_limit * $dbu} {
    error "routed repair: the legalization moved a cell further than $move_limit um"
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
