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

# the outline is 1.4 times as wide as high, and cells, taps and macros fill 46% of the
# core rectangle with the keep-out counted in it. Taps take one site in every 28 um of
# row outside the macros and the keep-out.
set utilization 0.46
set aspect 1.4
set row_height 2.72
set site_width 0.46
set margin_x 4.6
set margin_y 5.44
set tap_share [expr {$site_width / 28.0}]
set height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
for {set step 0} {$step < 20} {incr step} {
  set core_area [expr {($aspect * $height - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set keepout_area [expr {($aspect * $height / 5 - $margin_x) * ($aspect * $height / 5 - $margin_y)}]
  set filled [expr {$cell_area + $macro_area + $tap_share * ($core_area - $macro_area - $keepout_area)}]
  set height [expr {$height * sqrt($filled / $utilization / $core_area)}]
}
set rows [expr {round(($height - 2 * $margin_y) / $row_height)}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
set sites [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width)}]

# the outline was frozen with the RTL, so a later netlist only reports what it would have given
set frozen_rows 801
set frozen_sites 6644
if {$rows != $frozen_rows || $sites != $frozen_sites} {
  puts "floorplan: this netlist would give $rows rows of $sites sites, the frozen outline stands"
}
set die_height [expr {$frozen_rows * $row_height + 2 * $margin_y}]
set die_width [expr {$frozen_sites * $site_width + 2 * $margin_x}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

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

set sram [[dict get $macros u_sb0] getMaster]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set edge_channel 60.0
set channel 100.0

# sample buffer column on the west edge, read data edges paired across the channels
set column_channel [expr {($die_height - 2 * $edge_channel - 4 * $sram_height) / 3}]
set column_x [site_x $edge_channel]
foreach wrapper {u_sb0 u_sb1 u_sb2 u_sb3} data_side {N S N S} index {0 1 2 3} {
  set top [expr {$edge_channel + $index * ($sram_height + $column_channel) + $sram_height}]
  place_macro -macro_name [[dict get $macros $wrapper] getName] \
    -location [list $column_x [grid_bottom $top $sram_height]] \
    -orientation [read_port_orientation $sram $data_side E] -exact
}

# segment memory at the north end of the front-end band, beside u_sb3
set segment [[dict get $macros u_seg] getMaster]
set segment_height [expr {[$segment getHeight] / double($dbu)}]
set sb3_top [expr {[[[dict get $macros u_sb3] getBBox] yMax] / double($dbu)}]
place_macro -macro_name [[dict get $macros u_seg] getName] \
  -location [list [site_x [expr {$column_x + $sram_width + $channel}]] [grid_bottom $sb3_top $segment_height]] \
  -orientation [read_port_orientation $segment S E] -exact

# decoder group in the south-east, every read port facing the cross between the four
set east_x [site_x [expr {$die_width - $edge_channel - $sram_width}]]
set west_x [site_x [expr {$east_x - $channel - $sram_width}]]
set south_y [grid_bottom [expr {$edge_channel + $sram_height}] $sram_height]
set north_y [grid_bottom [expr {$edge_channel + 2 * $sram_height + $channel}] $sram_height]
foreach wrapper {u_llr_sys u_llr_par u_ext1 u_ext2} x [list $west_x $east_x $west_x $east_x] \
    y [list $south_y $south_y $north_y $north_y] data_side {N N S S} select_side {E W E W} {
  place_macro -macro_name [[dict get $macros $wrapper] getName] -location [list $x $y] \
    -orientation [read_port_orientation $sram $data_side $select_side] -exact
}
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
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_count [expr {([lindex $keepout 0] - [lindex $origin 0]) / [$row getSpacing]}]
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $site_count $spacing
}

# the band between the decoder group and the keep-out takes the east pins later, so it is
# left to repair buffers only
set band_bottom [expr {round(([[[dict get $macros u_ext1] getBBox] yMax] / double($dbu) + $channel / 2) * $dbu)}]
set band_west [[[dict get $macros u_ext1] getBBox] xMin]
# The speed grade keeps only the band's east end for the east pins' buffers, since its payload
# registers stand in the band's rows (EAST_BAND_WEST in um; specification, section Speed grade:
# Payload placement)
if {[info exists ::env(EAST_BAND_WEST)]} {
  set band_west [expr {round($::env(EAST_BAND_WEST) * $dbu)}]
}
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
