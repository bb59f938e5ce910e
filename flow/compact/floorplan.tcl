# Floorplan of the compact derivative (specification, section Compact floorplan). The stages
# after this one are the base's; only the outline and the arrangement differ.
source flow/setup.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas of the netlist, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline: 1.4 times as wide as high, with cells, taps and macros filling 60% of the core
# rectangle, keep-out included, counted as for the base. Taps take one site in every 28 um of
# row; the rows stop at the sample column's east edge, so the column's strip, the keep-out and
# the macros east of it carry none.
set utilization 0.60
set aspect 1.4
set row_height 2.72
set site_width 0.46
set margin_x 4.6
set margin_y 5.44
set tap_share [expr {$site_width / 28.0}]
set edge_channel 60.0
set sram_master_width 683.1
set height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
for {set step 0} {$step < 30} {incr step} {
  set core_area [expr {($aspect * $height - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set keepout_area [expr {($aspect * $height / 5 - $margin_x) * ($aspect * $height / 5 - $margin_y)}]
  set strip_area [expr {($edge_channel + $sram_master_width - $margin_x) * ($height - 2 * $margin_y)}]
  set sram_512 [expr {683.1 * 416.54}]
  set row_free [expr {$core_area - $keepout_area - $strip_area - ($macro_area - 4 * $sram_512)}]
  set filled [expr {$cell_area + $macro_area + $tap_share * $row_free}]
  set height [expr {$height * sqrt($filled / $utilization / $core_area)}]
}
set rows [expr {round(($height - 2 * $margin_y) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set sites [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width)}]
# A level that holds an earlier outline gives its rows and sites in FLOORPLAN_OUTLINE; the solved
# outline is still reported beside it.
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne ""} {
  puts [format "floorplan: the cell area solves to %d rows of %d sites, held at %s" $rows $sites $::env(FLOORPLAN_OUTLINE)]
  lassign $::env(FLOORPLAN_OUTLINE) rows sites
  if {![string is integer -strict $rows] || ![string is integer -strict $sites]} {
    error "floorplan: FLOORPLAN_OUTLINE is not two whole numbers of rows and sites"
  }
  set die_height [expr {$rows * $row_height + 2 * $margin_y}]
}
set die_width [expr {$sites * $site_width + 2 * $margin_x}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %d rows of %d sites, die %.2f x %.2f um" \
  $cell_area $macro_area $rows $sites $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# macros by wrapper instance
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {^([^./]+)} [$inst getName] -> wrapper
    dict set macros $wrapper $inst
  }
}
foreach wrapper {u_sb0 u_sb1 u_sb2 u_sb3 u_seg u_llr_sys u_llr_par u_ext1 u_ext2} {
  if {![dict exists $macros $wrapper]} {
    error "floorplan: no macro in $wrapper"
  }
}

# side of the macro outline nearest to a pin, as the LEF draws it
proc pin_side {master pin} {
  set shape [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distance [dict create W $x E [expr {[$master getWidth] - $x}] S $y N [expr {[$master getHeight] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# orientation that turns the read data (dout1) to one side and the read port's select (csb1) to another
proc read_port_orientation {master data_side select_side} {
  set flip_y [expr {[pin_side $master {dout1[0]}] ne $data_side}]
  set flip_x [expr {[pin_side $master csb1] ne $select_side}]
  return [lindex {R0 MX MY R180} [expr {2 * $flip_x + $flip_y}]]
}

# bottom edge that puts a macro's top 0.8 um above a multiple of 6.9 um, where it routes best
proc grid_bottom {top height} {
  set line [expr {round(($top - 0.8) / 6.9)}]
  return [expr {$line * 6.9 + 0.8 - $height}]
}

proc site_x {x} {
  global margin_x site_width
  return [expr {$margin_x + round(($x - $margin_x) / $site_width) * $site_width}]
}

proc place {wrapper x y orient} {
  global macros
  place_macro -macro_name [[dict get $macros $wrapper] getName] -location [list $x $y] -orientation $orient -exact
}

proc top_of {wrapper} {
  global macros dbu
  return [expr {[[[dict get $macros $wrapper] getBBox] yMax] / double($dbu)}]
}

set sram [[dict get $macros u_sb0] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set channel 100.0

# Sample buffer column on the west edge, read data edges paired across the channels. Its five
# gaps share what the four macros leave of the height. The end macros stand as near the die
# edges as the 40 um channel rule and the 6.9 um grid allow, since those gaps face only the
# write port's pins. Of the rest, the port 0 channel in the middle, which faces 144 macro pins
# and the 23 sample pins, takes 40%, and the two read data channels 30% each.
set edge_gap 40.0
set read_share 0.30
set column_x [site_x $edge_channel]
set first_top [expr {ceil(($edge_gap + $sram_height - 0.8) / 6.9) * 6.9 + 0.8}]
set last_top [expr {floor(($die_height - $edge_gap - 0.8) / 6.9) * 6.9 + 0.8}]
set inner [expr {$last_top - $sram_height - $first_top - 2 * $sram_height}]
set read_gap [expr {$read_share * $inner}]
set tops [list $first_top [expr {$first_top + $read_gap + $sram_height}] \
  [expr {$last_top - $sram_height - $read_gap}] $last_top]
foreach wrapper {u_sb0 u_sb1 u_sb2 u_sb3} data_side {N S N S} top $tops {
  place $wrapper $column_x [grid_bottom $top $sram_height] [read_port_orientation $sram $data_side E]
}
set column_east [expr {[[[dict get $macros u_sb0] getBBox] xMax] / double($dbu)}]

# decoder group in the south-east, every read port facing the cross between the four
set east_x [site_x [expr {$die_width - $edge_channel - $sram_width}]]
set west_x [site_x [expr {$east_x - $channel - $sram_width}]]
set south_y [grid_bottom [expr {$edge_channel + $sram_height}] $sram_height]
set north_y [grid_bottom [expr {$edge_channel + 2 * $sram_height + $channel}] $sram_height]
foreach wrapper {u_llr_sys u_llr_par u_ext1 u_ext2} x [list $west_x $east_x $west_x $east_x] \
    y [list $south_y $south_y $north_y $north_y] data_side {N N S S} select_side {E W E W} {
  place $wrapper $x $y [read_port_orientation $sram $data_side $select_side]
}

# Segment memory at the north end of the front-end band beside u_sb3, its read data facing
# south to the equalizer. The band between the column and the decoder group is narrower than
# the macro, so it stands over the decoder group's west half, clear of the east form's band.
set segment [[dict get $macros u_seg] getMaster]
set segment_height [expr {[$segment getHeight] / double($dbu)}]
place u_seg [site_x [expr {$column_east + $channel}]] [grid_bottom [top_of u_sb3] $segment_height] \
  [read_port_orientation $segment S E]

dict for {wrapper inst} $macros {
  $inst setPlacementStatus LOCKED
}

# keep-out for the process monitor, with no cells, rows or routing below met5
# its west edge lands on a site edge, so that the rails it cuts end on the grid, and its
# south edge stays inside a row, clear of the rails
set keepout_side [expr {$die_width / 5}]
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set keepout_x [expr {round(($die_width - $keepout_side) * $dbu)}]
set keepout_x [expr {[$core xMin] + (($keepout_x - [$core xMin]) / $site_step) * $site_step}]
set keepout_y [expr {round(($die_height - $keepout_side) * $dbu / 10) * 10}]
set keepout [list $keepout_x $keepout_y [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

# Rows start at the sample column's east edge, so that its gaps and its west channel carry no
# rows and met1 joins met3 for the nets that leave the column eastwards; rows end at the
# keep-out's west edge where they reach it. Two exceptions hold the buffers of nets that cannot
# drive the 700 um to the column's mouth. The two read data channels keep two rows along their
# middle across the whole column, for the macros' read data outputs (27.56 fF at most). The port
# 0 channel keeps four rows in the west channel only, beside the sample pins (0.5 ns at most).
# Soft blockages leave these strips to repair buffers, because registers drawn into them
# stretched the reset tree by over 10 ns.
set row_start [expr {[[$block getCoreArea] xMin] + int(ceil(($column_east + 2.0 - $margin_x) / $site_width)) * round($site_width * $dbu)}]
set west_end [expr {[[$block getCoreArea] xMin] + int(floor(($column_x - 2.0 - $margin_x) / $site_width)) * round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set strips {}
foreach {lower upper rows reach} {u_sb0 u_sb1 2 column u_sb1 u_sb2 4 west u_sb2 u_sb3 2 column} {
  set low [[[dict get $macros $lower] getBBox] yMax]
  set high [[[dict get $macros $upper] getBBox] yMin]
  set first [expr {[$core yMin] + round((($low + $high) / 2.0 - [$core yMin]) / $row_step - $rows / 2.0) * $row_step}]
  lappend strips [list $first [expr {$first + $rows * $row_step}] $reach]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  set x0 [expr {max([lindex $origin 0], $row_start)}]
  set west_piece 0
  foreach strip $strips {
    lassign $strip strip_low strip_high reach
    if {[$box yMin] >= $strip_low && [$box yMax] <= $strip_high} {
      if {$reach eq "column"} {
        set x0 [lindex $origin 0]
      } else {
        set west_piece 1
      }
    }
  }
  set x1 [$box xMax]
  if {[$box yMax] > [lindex $keepout 1]} {
    set x1 [expr {min($x1, [lindex $keepout 0])}]
  }
  odb::dbRow_destroy $row
  set site_count [expr {($x1 - $x0) / $spacing}]
  if {$site_count > 0} {
    odb::dbRow_create $block $name $row_site $x0 [lindex $origin 1] $orient HORIZONTAL $site_count $spacing
  }
  if {$west_piece} {
    odb::dbRow_create $block ${name}_west $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      [expr {($west_end - [lindex $origin 0]) / $spacing}] $spacing
  }
}
foreach strip $strips {
  lassign $strip strip_low strip_high reach
  set strip_east [expr {$reach eq "column" ? $row_start : $west_end}]
  [odb::dbBlockage_create $block [$core xMin] $strip_low $strip_east $strip_high] setSoft
}

# The east form's band, under the keep-out and east of the decoder group's west half, takes
# its 51 pins, repeaters and port buffers later, so it is left to repair buffers only. Its
# south edge stands half a channel above the decoder group.
set band_bottom [expr {round(([top_of u_ext2] + $channel / 2) * $dbu)}]
set band_west [[[dict get $macros u_ext2] getBBox] xMin]
set band [odb::dbBlockage_create $block $band_west $band_bottom [lindex $keepout 2] [lindex $keepout 1]]
$band setSoft

# rows stop 2 um from the macros, and pieces too short for a tap go
tapcell -tapcell_master $tap_master -distance 14 -halo_width_x 2 -halo_width_y 2 -row_min_width 14

source flow/pdn.tcl
source flow/pins.tcl

# every macro inside the core, clear of the keep-out and of each other, on the manufacturing grid
set core [$block getCoreArea]
set placed {}
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $wrapper lies outside the core"
  }
  if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]} {
    error "floorplan: $wrapper enters the keep-out"
  }
  if {[$box xMax] > $band_west && [$box yMax] > $band_bottom} {
    error "floorplan: $wrapper enters the east form's band"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    error "floorplan: $wrapper is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $wrapper overlaps [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "floorplan: %-10s %-5s at %8.2f %8.2f" $wrapper [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# the column's gaps, bottom to top
set edges [list 0.0]
foreach wrapper {u_sb0 u_sb1 u_sb2 u_sb3} {
  set box [[dict get $macros $wrapper] getBBox]
  lappend edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
lappend edges $die_height
set gap_text {}
foreach {low high} $edges {
  lappend gap_text [format %.1f [expr {$high - $low}]]
}
puts "floorplan: column gaps bottom to top [join $gap_text {, }] um"

swap_scan_flops

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_design_area
write_stage 1_floorplan
