# Room for the late change's cells on a level whose rows are packed with decaps (the compact's
# east form). There the repair finds no free site beside many of the cells that it grows, and
# puts them hundreds of um along their rows, so that a payload path zigzags across the die.
# keep_cells_near takes each movable cell of the base that stands more than the given distance
# (um) from where it stood before the repair back there; new cells stay where the repair put
# them. It removes the decaps in a window round each such cell (its own width on either side and
# half a row up and down, wider by that width and a row in each later round) and legalizes
# again, for at most three rounds. Decaps removed count as changes of the base. Sourced by
# eco/payload_east.tcl, whose block, dbu and before_repair it uses.

set destroyed_decaps [dict create]

proc keep_cells_near {distance} {
  global block dbu before_repair destroyed_decaps
  set limit [expr {round(double($distance) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set round 1} {$round <= 4} {incr round} {
    set far {}
    set worst 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set name [$inst getName]
      if {![dict exists $before_repair $name]} continue
      set target [dict get $before_repair $name]
      lassign $target x0 y0
      lassign [$inst getLocation] x1 y1
      set away [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$away > $limit} {
        lappend far $inst $target
        set worst [expr {max($worst, $away)}]
      }
    }
    puts [format "eco: room round %d, %d cells more than %s um from where they belong, the farthest %.1f um" \
      $round [expr {[llength $far] / 2}] $distance [expr {double($worst) / $dbu}]]
    if {![llength $far]} {
      return
    }
    if {$round == 4} {
      error "eco: cells still stand far from where they belong after three rounds of making room"
    }
    set windows {}
    foreach {inst target} $far {
      $inst setLocation {*}$target
      set box [$inst getBBox]
      set width [expr {[$box dx] * $round}]
      set rise [expr {($round - 1) * $row_height + $row_height / 2}]
      lappend windows [list [expr {[$box xMin] - $width}] [expr {[$box yMin] - $rise}] \
        [expr {[$box xMax] + $width}] [expr {[$box yMax] + $rise}]]
    }
    set doomed {}
    foreach inst [$block getInsts] {
      if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {[$box xMin] < $wx1 && $wx0 < [$box xMax] && [$box yMin] < $wy1 && $wy0 < [$box yMax]} {
          lappend doomed $inst
          break
        }
      }
    }
    set supplies {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend supplies $net
      }
    }
    foreach inst $doomed {
      dict set destroyed_decaps $inst 1
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    foreach net $supplies {
      $net setDoNotTouch 1
    }
    puts "eco: room round $round, [llength $doomed] decaps removed"
    detailed_placement
  }
}
