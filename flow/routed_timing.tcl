# Setup on the routed wires, as the last step of a route stage or an east stage. The routed wires
# are extracted and timed at every corner; where an endpoint's setup slack lies under margin
# (ns), its paths are repaired as an ECO on the routed layout: the repair keeps every cone of
# logic and the clock tree, moves no cell that it does not change, and makes no hold repair;
# the cells that it adds or sizes are legalized with every other cell locked where it stands,
# and their nets are routed again (route_options are the detailed router's options of the
# caller's route command, which runs once more after the repair and checks the routing). The
# layout tool may run the repair its own way (tool_routed_setup_repair, tools/); OpenROAD's
# steps are below. The layout's extraction read the payload-east form of metal revision 1 at
# +0.006 ns and sign-off at -0.010 ns, and its endpoint u_payload.m_axis_tdata[0] at +0.040 ns
# where sign-off read -0.010 ns (run R16's layout, made again from its commit), so the margin
# stands well above those differences. A cell that the repair or legalization moves further than move_limit um stops
# the stage. The report gives the endpoints under the margin before the repair, every cell that
# changed, and the slack on the routed wires after it. Returns the count of endpoints that were
# under the margin.

# endpoints under the margin, as the report's end-format lines
proc routed_setup_endpoints {margin} {
  utl::redirectStringBegin
  report_checks -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -format end
  set text [utl::redirectStringEnd]
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\S+.*\s-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)\s*$} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# OpenROAD's steps: the timing repair on the extracted wires, the changed cells legalized with
# every other cell locked, and their nets routed again
proc routed_setup_repair_steps {margin route_command} {
  global block
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -skip_last_gasp {*}[routed_setup_options]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  uplevel #0 $route_command
}

proc repair_routed_setup {report margin move_limit route_command route_options} {
  global block platform
  set dbu [$block getDbUnitsPerMicron]
  set rules $platform/rcx_patterns.rules
  extract_for_timing $rules
  set file [open $report w]
  set worst [sta::worst_slack -max]
  set under [routed_setup_endpoints $margin]
  puts $file [format "worst setup slack on the routed wires %.4f ns; %d endpoints under the margin of %.3f ns" $worst [llength $under] $margin]
  foreach line $under {
    puts $file "  $line"
  }
  puts "routed setup: worst slack [format %.4f $worst] ns, [llength $under] endpoints under $margin ns"
  if {![llength $under]} {
    close $file
    return 0
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  if {[info procs tool_routed_setup_repair] ne ""} {
    puts "routed setup: the layout tool's repair (tools/)"
    tool_routed_setup_repair $margin $rules $route_options
  } else {
    routed_setup_repair_steps $margin $route_command
  }
  # the caller's route command once more: it routes what is left and checks the routing
  uplevel #0 $route_command
  check_placement -verbose

  set farthest {0 ""}
  set counts [dict create added 0 sized 0 moved 0 removed 0]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] was location
      if {$was eq $master && $location eq [$inst getLocation]} continue
      set kind [expr {$was eq $master ? "moved" : "sized"}]
      lassign $location x1 y1
      lassign [$inst getLocation] x2 y2
      set moved [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      puts $file [format "%s %s %s to %s, %.1f um" $kind $name $was $master [expr {double($moved) / $dbu}]]
      if {$moved > [lindex $farthest 0]} {
        set farthest [list $moved "$name ($master)"]
      }
    } else {
      set kind added
      puts $file "added $name $master"
    }
    dict incr counts $kind
  }
  dict for {name entry} $before {
    if {![dict exists $present $name]} {
      puts $file "removed $name [lindex $entry 0]"
      dict incr counts removed
    }
  }
  set moved_um [expr {double([lindex $farthest 0]) / $dbu}]
  puts $file [format "changes: %d added, %d removed, %d sized, %d moved; the farthest move %.1f um %s" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts sized] [dict get $counts moved] $moved_um [lindex $farthest 1]]
  puts [format "routed setup: %d cells added, %d removed, %d sized, %d moved; the farthest move %.1f um" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts sized] [dict get $counts moved] $moved_um]

  extract_for_timing $rules
  set after [sta::worst_slack -max]
  set left [routed_setup_endpoints $margin]
  puts $file [format "after the repair: worst setup slack on the routed wires %.4f ns, worst hold slack %.4f ns; %d endpoints under the margin" \
    $after [sta::worst_slack -min] [llength $left]]
  foreach line $left {
    puts $file "  $line"
  }
  close $file
  puts "routed setup: worst slack after the repair [format %.4f $after] ns, [llength $left] endpoints under $margin ns"
  if {$moved_um > $move_limit} {
    error "routed setup: a cell moved further than $move_limit um"
  }
  return [llength $under]
}
