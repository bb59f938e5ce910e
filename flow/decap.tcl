set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]

# east band and keep-out
set die [$block getDieArea]
set band ""
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] != [$die xMax]} continue
  if {[$blockage isSoft]} {
    set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$band eq "" || $keepout eq ""} {
  error "decap: no east band or keep-out in the floorplan"
}
# The speed grade trims its band to the east end for its payload region, but the east form's
# repeaters still need the base's band rows free of decaps: the band counts from DECAP_BAND_WEST
# (um) here (specification, section Speed grade: Spares and decaps)
if {[info exists ::env(DECAP_BAND_WEST)]} {
  lset band 0 [expr {round($::env(DECAP_BAND_WEST) * $dbu)}]
}

# cells on the payload paths, as the late change finds them
source flow/payload.tcl
set payload_ports {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} {
    lappend payload_ports [$bterm getName]
  }
}
set payload_cells [payload_cells $block $payload_ports]
if {[dict size $payload_cells] == 0} {
  error "decap: no cells on the payload paths"
}

# Each cell on the payload paths keeps eight free sites on either side in its row, room to grow
# it or to put a small buffer beside it, because the late change resizes and buffers these cells
# outside the band too. With decaps packed round them, its repair missed setup by 1.5 ns.
set halo_sites 8
set halos {}
foreach inst [dict keys $payload_cells] {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - $halo_sites * $site_step}] [$box yMin] \
    [expr {[$box xMax] + $halo_sites * $site_step}] [$box yMax]]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# free row area outside the band and the halos, in um2
proc free_area {} {
  global block band halos dbu
  set row_area 0.0
  set open_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach area [concat [list $band] $halos] {
      lassign $area x0 y0 x1 y1
      if {[$box yMin] >= $y1 || $y0 >= [$box yMax]} continue
      set cut {}
      foreach span $spans {
        lassign $span west east
        if {$west < $x0} {
          lappend cut [list $west [expr {min($east, $x0)}]]
        }
        if {$east > $x1} {
          lappend cut [list [expr {max($west, $x1)}] $east]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span west east
      dict lappend open_spans [$box yMin] $span
      set row_area [expr {$row_area + double($east - $west) * [$box dy]}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $open_spans [$box yMin]]} continue
    foreach span [dict get $open_spans [$box yMin]] {
      lassign $span west east
      set width [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
      if {$width > 0} {
        set cell_area [expr {$cell_area + double($width) * [$box dy]}]
      }
    }
  }
  return [expr {($row_area - $cell_area) / $dbu / $dbu}]
}
set free_before [free_area]

# capacitance of each cell from VPWR to VGND in pF, at 1.8 V and tt (scripts/decap_cap.py)
set decap_cells {
  sky130_fd_sc_hd__decap_12 0.05170
  sky130_fd_sc_hd__decap_8 0.03173
  sky130_fd_sc_hd__decap_6 0.02174
  sky130_fd_sc_hd__decap_4 0.01177
  sky130_fd_sc_hd__decap_3 0.00677
}

# drop map that orders the insertion, each macro at 6 mW as in placement
set_pdnsim_net_voltage -net VDD -voltage 1.8
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.006 -corner ss
  }
}
analyze_power_grid -net VDD -corner ss

# Every logic cell but the padded ones keeps two free sites on its right while decaps go in,
# room for a diode_2 of the router's antenna repair or for a cell grown in a later change.
set filter "ref_name !~ sky130_sram_*"
foreach master $padded_masters {
  append filter " && ref_name != $master"
}
set reserved_cells [get_cells -filter $filter *]
set_placement_padding -instances $reserved_cells -right 2

# The band and the halos are closed by hard blockages meanwhile, because insertion ignores the
# soft one that keeps the band for the late change.
set holds [lmap area [concat [list $band] $halos] { odb::dbBlockage_create $block {*}$area }]

# the droop bound of the specification, section Decoupling, rests on this many pF; a level
# with a floorplan of its own gives its amount
set decap_target 6900.0
if {[info exists ::env(DECAP_TARGET_PF)]} {
  set decap_target [expr {double($::env(DECAP_TARGET_PF))}]
}
insert_decap -target_cap $decap_target -cells $decap_cells
foreach hold $holds {
  odb::dbBlockage_destroy $hold
}
set_placement_padding -instances $reserved_cells -right 0
check_placement -verbose
global_connect

# decaps by master
set capacitance [dict create {*}$decap_cells]
set counts [dict create]
set decap_area 0.0
set placed_capacitance 0.0
set closed_decaps [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $capacitance $name]} continue
  dict incr counts $name
  set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set placed_capacitance [expr {$placed_capacitance + [dict get $capacitance $name]}]
  set box [$inst getBBox]
  if {[overlaps $box $band] || [overlaps $box $keepout]} {
    dict set closed_decaps $inst 1
  }
}
set decap_count [tcl::mathop::+ 0 {*}[dict values $counts]]
set report [open $reports_dir/4_route.decap.rpt w]
puts $report [format "%-27s %7s %12s %14s" master count "area um2" "capacitance pF"]
dict for {name value} $capacitance {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  set master [[ord::get_db] findMaster $name]
  set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $report [format "%-27s %7d %12.1f %14.1f" $name $count $area [expr {$count * $value}]]
}
puts $report [format "%-27s %7d %12.1f %14.1f" total $decap_count $decap_area $placed_capacitance]
puts $report [format "free row area outside the band and the halos: %.1f um2 before, %.1f um2 after" \
  $free_before [free_area]]

# cells of each row by position
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# neighbours of the padded cells, the gap in sites and the row end where no cell follows, and
# decaps inside a payload cell's halo
puts $report ""
puts $report [format "%-60s %-27s %-30s %4s %-30s %4s" instance master "left neighbour" gap "right neighbour" gap]
set lines {}
set padded_count 0
set abutting 0
set halo_reach [expr {$halo_sites * $site_step}]
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set starts [lmap cell $cells { lindex $cell 0 }]
  foreach cell $cells {
    lassign $cell x0 x1 inst
    set index [lsearch -exact -integer -sorted $starts $x0]
    if {[dict exists $payload_cells $inst]} {
      foreach other [concat [lrange $cells [expr {$index - $halo_sites}] $index-1] [lrange $cells $index+1 $index+$halo_sites]] {
        lassign $other other_x0 other_x1 other_inst
        if {$other_x1 > $x0 - $halo_reach && $other_x0 < $x1 + $halo_reach
            && [dict exists $capacitance [[$other_inst getMaster] getName]]} {
          dict set closed_decaps $other_inst 1
        }
      }
    }
    set name [[$inst getMaster] getName]
    if {$name ni $padded_masters} continue
    incr padded_count
    set row_x0 ""
    foreach span [dict get $row_spans $y] {
      if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
        lassign $span row_x0 row_x1
      }
    }
    if {$row_x0 eq ""} {
      error "decap: [$inst getName] lies in no row"
    }
    set left "row end"
    set left_gap [expr {($x0 - $row_x0) / $site_step}]
    if {$index > 0 && [lindex $cells $index-1 1] >= $row_x0} {
      set neighbour [lindex $cells $index-1 2]
      set left [[$neighbour getMaster] getName]
      set left_gap [expr {($x0 - [lindex $cells $index-1 1]) / $site_step}]
    }
    set right "row end"
    set right_gap [expr {($row_x1 - $x1) / $site_step}]
    if {$index + 1 < [llength $cells] && [lindex $cells $index+1 0] < $row_x1} {
      set neighbour [lindex $cells $index+1 2]
      set right [[$neighbour getMaster] getName]
      set right_gap [expr {([lindex $cells $index+1 0] - $x1) / $site_step}]
    }
    foreach side [list $left $right] gap [list $left_gap $right_gap] {
      if {$gap == 0 && [dict exists $capacitance $side]} {
        incr abutting
      }
    }
    lappend lines [format "%-60s %-27s %-30s %4d %-30s %4d" [$inst getName] $name $left $left_gap $right $right_gap]
  }
}
puts $report [join [lsort $lines] \n]
puts $report ""
puts $report "padded cells (and2_0, conb_1): $padded_count"
puts $report "payload cells with a halo of $halo_sites sites: [dict size $payload_cells]"
puts $report "decap sides abutting a padded cell: $abutting"
set decaps_closed [dict size $closed_decaps]
puts $report "decaps in the east band, the keep-out or a halo: $decaps_closed"
close $report
puts [format "decap: %d cells, %.1f um2, %.1f pF placed of %.1f pF" $decap_count $decap_area $placed_capacitance $decap_target]

if {$padded_count == 0} {
  error "decap: no and2_0 or conb_1 found, so their neighbours went unchecked"
}
if {$abutting || $decaps_closed} {
  error "decap: $abutting decap sides abut an and2_0 or conb_1 and $decaps_closed decaps lie in the band, the keep-out or a halo, see $reports_dir/4_route.decap.rpt"
}
if {$placed_capacitance < 0.99 * $decap_target} {
  error [format "decap: %.1f pF placed, short of the %.1f pF target" $placed_capacitance $decap_target]
}
