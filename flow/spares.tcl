set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cells of one group, in the order they are laid out
set spare_mix {
  sky130_fd_sc_hd__sdfrtp_1 2
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__o21ai_2 1
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__xor2_2 1
  sky130_fd_sc_hd__buf_4 1
}
set control_units {u_sequencer u_apb_regs u_payload u_ingest}

# Every control register must end within 150 um of a group. The cover is planned at 120 um,
# because legalization moves a group's cells up to a few rows and sites from where they are put.
set control_reach [expr {120.0 * $dbu}]
set region_pitch 350.0
if {[info exists ::env(SPARE_REGION_PITCH)]} {
  set region_pitch [expr {double($::env(SPARE_REGION_PITCH))}]
}
set region_share 0.25
set clearance [expr {12.0 * $dbu}]

# macros, the east band (the soft blockage on the east edge) and the keep-out
set die [$block getDieArea]
set core [$block getCoreArea]
set obstacles {}
set band ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] != [$die xMax]} continue
  if {[$blockage isSoft]} {
    set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$band eq "" || [llength $obstacles] != 2} {
  error "spares: no east band or keep-out"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_of_obstacles {x y} {
  global obstacles clearance
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# control registers, clock gates aside
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *lclkp* [$master getName]]} continue
  if {[regexp {^([^.]+)\.} [$inst getName] -> unit] && $unit in $control_units} {
    lappend registers [centre $inst]
  }
}
if {[llength $registers] == 0} {
  error "spares: no registers in $control_units"
}

# Greedy cover of the control registers: candidate places lie on a 20 um grid, clear of the
# obstacles, and each group goes on the one that reaches the most registers not yet covered.
set index 0
foreach register $registers {
  lassign $register x y
  lappend bucket([expr {int($x / $control_reach)}],[expr {int($y / $control_reach)}]) $index
  set covered($index) 0
  set covering($index) {}
  incr index
}
set step [expr {20.0 * $dbu}]
set candidates {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {set x [expr {$x + $step}]} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {set y [expr {$y + $step}]} {
    set column [expr {int($x / $control_reach)}]
    set line [expr {int($y / $control_reach)}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists bucket([expr {$column + $dx}],[expr {$line + $dy}])]} continue
        foreach index $bucket([expr {$column + $dx}],[expr {$line + $dy}]) {
          lassign [lindex $registers $index] register_x register_y
          if {hypot($x - $register_x, $y - $register_y) <= $control_reach} {
            lappend near $index
          }
        }
      }
    }
    if {[llength $near] == 0 || ![clear_of_obstacles $x $y]} continue
    set candidate [llength $candidates]
    lappend candidates [list [expr {round($x)}] [expr {round($y)}]]
    set reaches($candidate) $near
    set reach($candidate) [llength $near]
    foreach index $near {
      lappend covering($index) $candidate
    }
  }
}
if {[llength $candidates] == 0} {
  error "spares: no clear place near the control registers"
}
set anchors {}
set uncovered [llength $registers]
while {$uncovered > 0} {
  set best 0
  for {set candidate 1} {$candidate < [llength $candidates]} {incr candidate} {
    if {$reach($candidate) > $reach($best)} {
      set best $candidate
    }
  }
  if {$reach($best) == 0} {
    error "spares: $uncovered control registers have no clear place within reach"
  }
  lappend anchors [lindex $candidates $best]
  foreach index $reaches($best) {
    if {$covered($index)} continue
    set covered($index) 1
    incr uncovered -1
    foreach candidate $covering($index) {
      incr reach($candidate) -1
    }
  }
}
set control_groups [llength $anchors]

# Regions of the datapath: a grid over the core in tiles of about 350 um. A tile of which at
# least a quarter is rows outside the band gets a group on the placed cell nearest to the
# centre of those rows, unless a control group already stands well inside it.
set columns [expr {max(1, round([$core dx] / ($region_pitch * $dbu)))}]
set lines [expr {max(1, round([$core dy] / ($region_pitch * $dbu)))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $lines}]

for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set row_area($column,$line) 0.0
    set moment_x($column,$line) 0.0
    set moment_y($column,$line) 0.0
  }
}
lassign $band band_x0 band_y0 band_x1 band_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set line [expr {min($lines - 1, int(($y - [$core yMin]) / $tile_height))}]
  set in_band [expr {$y > $band_y0 && $y < $band_y1}]
  for {set column 0} {$column < $columns} {incr column} {
    set tile_x0 [expr {[$core xMin] + $column * $tile_width}]
    set tile_x1 [expr {$tile_x0 + $tile_width}]
    if {$in_band} {
      set tile_x1 [expr {min($tile_x1, $band_x0)}]
    }
    set width [expr {min($x1, $tile_x1) - max($x0, $tile_x0)}]
    if {$width <= 0} continue
    set area [expr {$width * [$box dy]}]
    set row_area($column,$line) [expr {$row_area($column,$line) + $area}]
    set moment_x($column,$line) [expr {$moment_x($column,$line) + $area * (max($x0, $tile_x0) + min($x1, $tile_x1)) / 2.0}]
    set moment_y($column,$line) [expr {$moment_y($column,$line) + $area * $y}]
  }
}

# tiles served by a control group, then the nearest placed cell in each of the others
foreach anchor $anchors {
  lassign $anchor x y
  set column [expr {int(($x - [$core xMin]) / $tile_width)}]
  set line [expr {int(($y - [$core yMin]) / $tile_height)}]
  set inner_x [expr {$x - [$core xMin] - $column * $tile_width}]
  set inner_y [expr {$y - [$core yMin] - $line * $tile_height}]
  if {min($inner_x, $tile_width - $inner_x, $inner_y, $tile_height - $inner_y) > $clearance} {
    set served($column,$line) 1
  }
}
set tile_area [expr {$tile_width * $tile_height}]
foreach tile [lsort -dictionary [array names row_area]] {
  if {$row_area($tile) < $region_share * $tile_area || [info exists served($tile)]} continue
  set target($tile) [list [expr {$moment_x($tile) / $row_area($tile)}] [expr {$moment_y($tile) / $row_area($tile)}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [centre $inst] x y
  set tile [expr {int(($x - [$core xMin]) / $tile_width)}],[expr {int(($y - [$core yMin]) / $tile_height)}]
  if {![info exists target($tile)] || ![clear_of_obstacles $x $y]} continue
  lassign $target($tile) target_x target_y
  set distance [expr {hypot($x - $target_x, $y - $target_y)}]
  if {![info exists nearest($tile)] || $distance < [lindex $nearest($tile) 0]} {
    set nearest($tile) [list $distance $x $y]
  }
}
foreach tile [lsort -dictionary [array names target]] {
  if {![info exists nearest($tile)]} {
    error "spares: region $tile has rows but no placed cell clear of the obstacles"
  }
  lappend anchors [lrange $nearest($tile) 1 2]
}
set region_groups [expr {[llength $anchors] - $control_groups}]

# Each group is a tie cell and the mix, laid out in three rows around its anchor for the
# legalizer to settle. Every input is held on the tie's low output, so the flops sit in reset.
set tie_master [$db findMaster [lindex $tie_cell 0]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_count [expr {[$core dy] / $row_height}]
set group 0
set spare_cells 0
foreach anchor $anchors {
  incr group
  set prefix [format spare_%02d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm LO] connect $low
  set cells [list $tie]
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    regexp {__([a-z0-9]+)_[0-9]+$} $master_name -> function
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${function}_[string index abc $index]]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }

  # three rows, the least filled taking the next cell
  lassign $anchor x y
  set line [expr {min($row_count - 2, max(1, ($y - [$core yMin]) / $row_height))}]
  set used {0 0 1 0 -1 0}
  set width [expr {[tcl::mathop::+ {*}[lmap inst $cells { [$inst getMaster] getWidth }]] / 3}]
  set left [expr {$x - $width / 2}]
  foreach inst $cells {
    set offset [lindex [lsort -integer -stride 2 -index 1 $used] 0]
    set cell_x [expr {$left + [dict get $used $offset]}]
    set cell_x [expr {[$core xMin] + (($cell_x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $cell_x [expr {[$core yMin] + ($line + $offset) * $row_height}]
    $inst setPlacementStatus PLACED
    dict incr used $offset [[$inst getMaster] getWidth]
  }

  # Repair must not take or resize the spares, nor buffer their tie nets. The flops are left
  # out, because the tree builder stops on a dont_touch flop, and their tied clock keeps them
  # off the tree anyway.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets [$low getName]]
  incr spare_cells [llength $cells]
}
global_connect

# the plan's count stays in the database for the placement check
odb::dbIntProperty_create $block spare_groups $group
puts "spares: $group groups, $control_groups on the control registers and $region_groups in regions, $spare_cells cells with their tie cells"
