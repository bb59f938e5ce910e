# Each macro clock pin's gate for the specification's table: the nearest place that the floorplan's
# rows give a gate's centre and its distance from the pin, then from the final layout where the
# gate stands, its distance, the gated net's routed length, the slew at the pin at ss and the
# buffers between gate and pin. The check's bound is the floorplan's distance plus
# GATE_ALLOWANCE um for legalization.
#
# The floorplan's places go to GATE_OUT.floorplan in a first run (GATE_STEP=floorplan) and the
# table to GATE_OUT in a second (GATE_STEP=final).
#
# GATE_FLOORPLAN_DB  the floorplan's database
# GATE_DB            the final layout's database
# GATE_SPEF          its extraction at ss
# GATE_SDC           its functional constraints
# GATE_ALLOWANCE     um added to the floorplan's distance for the bound
# GATE_OUT           the table, tab-separated
foreach name {GATE_STEP GATE_FLOORPLAN_DB GATE_DB GATE_SPEF GATE_SDC GATE_ALLOWANCE GATE_OUT} {
  if {![info exists ::env($name)]} {
    error "macro gate table: $name is not set"
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# nearest gate centre on the floorplan's rows
if {$::env(GATE_STEP) eq "floorplan"} {
  read_db $::env(GATE_FLOORPLAN_DB)
  set block [ord::get_db_block]
  set gate_width [[[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4] getWidth]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [$blockage getBBox]
    }
  }
  set nearest [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
      lassign [centre [[$inst findITerm clk$port] getBBox]] pin_x pin_y
      set best ""
      foreach row [$block getRows] {
        set box [$row getBBox]
        set x [expr {min(max($pin_x, [$box xMin] + $gate_width / 2.0), [$box xMax] - $gate_width / 2.0)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set free 1
        foreach area $hard {
          if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
            set free 0
          }
        }
        if {!$free} continue
        set distance [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
      }
      if {$best eq ""} {
        error "macro gate table: no row for the gate of [$inst getName]/clk$port"
      }
      dict set nearest "[$inst getName]/clk$port" $best
    }
  }
  set places [open $::env(GATE_OUT).floorplan w]
  dict for {key best} $nearest {
    puts $places "$key $best"
  }
  close $places
  exit
}

# the gates as placed and their nets
set nearest [dict create]
set places [open $::env(GATE_OUT).floorplan]
foreach line [split [string trim [read $places]] \n] {
  dict set nearest [lindex $line 0] [lrange $line 1 end]
}
close $places
set ::clock_tree_built 1
set ::env(SDC) $::env(GATE_SDC)
set stage_input $::env(GATE_DB)
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
read_spef -corner ss $::env(GATE_SPEF)
set_propagated_clock [all_clocks]
set out [open $::env(GATE_OUT) w]
puts $out [join {pin "floorplan x um" "floorplan y um" "floorplan distance um" "bound um" "gate x um" "gate y um" \
  "gate distance um" "net length um" "slew ns" buffers} "\t"]
foreach key [lsort [dict keys $nearest]] {
  lassign [split $key /] macro_name port
  set macro [$block findInst $macro_name]
  set pin [$macro findITerm $port]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set net [$pin getNet]
  set length 0.0
  set buffers {}
  set gate ""
  for {set step 0} {$step < 5} {incr step} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [$wire getLength] / $dbu}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match *__sdlclkp_* [[$driver getMaster] getName]]} {
      set gate $driver
      break
    }
    lappend buffers [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]]
    set net [[$driver findITerm A] getNet]
  }
  if {$gate eq ""} {
    error "macro gate table: no gate drives $key"
  }
  lassign [centre [$gate getBBox]] gate_x gate_y
  set slew [get_property [get_pins $macro_name/$port] slew_max]
  lassign [dict get $nearest $key] floor_distance floor_x floor_y
  puts $out [join [list $key [format %.1f $floor_x] [format %.1f $floor_y] [format %.1f $floor_distance] \
    [format %.0f [expr {ceil($floor_distance + $::env(GATE_ALLOWANCE))}]] \
    [format %.1f [expr {$gate_x / $dbu}]] [format %.1f [expr {$gate_y / $dbu}]] \
    [format %.1f [expr {hypot($gate_x - $pin_x, $gate_y - $pin_y) / $dbu}]] [format %.1f $length] \
    [format %.3f $slew] [expr {[llength $buffers] ? [join $buffers ,] : "none"}]] "\t"]
}
close $out
puts "macro gate table: [dict size $nearest] pins in $::env(GATE_OUT)"
