read_db $::env(CHECK_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
set level prx
if {[info exists ::env(CHECK_LEVEL)]} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {prx prx_compact prx_fast}} {
  error "no floorplan targets for the level $level"
}

proc fault {text} {
  global faults
  lappend faults $text
  if {[llength $faults] <= 20} {
    puts "FAIL $text"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set aspect [expr {double($width) / $height}]
if {abs($aspect - 1.4) > 0.005} {
  fault [format "outline is %.3f times as wide as high, not 1.4" $aspect]
}

# utilization over the whole core rectangle, at the floorplan only; the speed grade's is what its
# netlist gives on the base's outline, reported and not a target
lassign [dict get {prx {46 1} prx_compact {60 0.25} prx_fast {{} {}}} $level] target tolerance
set core [$block getCoreArea]
set filled 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set filled [expr {$filled + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $filled / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.2f%%" $utilization]
if {$::env(CHECK_STAGE) eq "floorplan" && $target ne "" && abs($utilization - $target) > $tolerance} {
  fault [format "utilization %.2f%% is outside %s%% +- %s" $utilization $target $tolerance]
}

# keep-out: a fifth of the die width on a side at the north-east corner
set side [expr {$width / 5.0}]
set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([$box xMin] - [lindex $keepout 0]) <= $dbu && abs([$box yMin] - [lindex $keepout 1]) <= $dbu
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set blocked 1
    set keepout_south [$box yMin]
  }
}
if {!$blocked} {
  fault "no placement blockage over the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] + $dbu && [$box yMin] <= [lindex $keepout 1] + $dbu
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $obstructed} {
    fault "no $layer routing blockage over the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    fault "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    fault "row [$row getName] enters the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] <= 5
          && [[$shape getTechLayer] getRoutingLevel] > 0 && [overlaps $shape {*}$keepout]} {
        fault "[$net getName] has a [[$shape getTechLayer] getName] shape in the keep-out"
        break
      }
    }
  }
}

# routing layers met1 to met4 for signals
if {[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] ne "met1"
    || [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "met4"} {
  fault "signal routing layers are not met1 to met4"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
      if {$layer eq "met5"} {
        fault "[$net getName] routes on met5"
      }
    }
  }
}

# macros: orientation and the channel rules
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {^([^./]+)} [$inst getName] -> wrapper
    dict set macros $wrapper $inst
  }
}
set expected {u_sb0 R0 u_sb1 MX u_sb2 R0 u_sb3 MX u_seg MX u_llr_sys R0 u_llr_par MY u_ext1 MX u_ext2 R180}
dict for {wrapper orient} $expected {
  if {![dict exists $macros $wrapper]} {
    fault "$wrapper has no macro"
    continue
  }
  set inst [dict get $macros $wrapper]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fault "$wrapper is [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$wrapper is not fixed"
  }
  set above [expr {fmod([um [$box yMax]] - 0.8, 6.9)}]
  if {$above > 0.05 && $above < 6.85} {
    fault [format "%s top edge is %.2f um off the 6.9 um grid plus 0.8" $wrapper $above]
  }
  foreach gap [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]] {
    if {$gap < 40 * $dbu} {
      fault [format "%s stands %.1f um from the die edge" $wrapper [um $gap]]
    }
  }
}

# pins by side
proc pin_side {bterm} {
  global die dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}] S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}]]
  return [list [lindex [lsort -stride 2 -index 1 -integer $distance] 0] $x $y]
}
set sb1 [[dict get $macros u_sb1] getBBox]
set sb2 [[dict get $macros u_sb2] getBBox]
set sb0 [[dict get $macros u_sb0] getBBox]
set llr_sys [[dict get $macros u_llr_sys] getBBox]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fault "$name has no pin"
    continue
  }
  lassign [pin_side $bterm] side x y
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {met1 met2 met3 met4}} {
    fault "$name is on $layer"
  }
  if {[string match smp_* $name]} {
    if {$side ne "W" || $y < [$sb1 yMax] || $y > [$sb2 yMin]} {
      fault "$name is not on the west edge between u_sb1 and u_sb2"
    }
  } elseif {[string match m_axis_* $name]} {
    if {$side ne "N" || $x < [$sb0 xMax] || $x > [lindex $keepout 0]} {
      fault "$name is not on the north edge between the sample column and the keep-out"
    }
  } elseif {$side ne "S" || $x < [$sb0 xMax] || $x > [$llr_sys xMin]} {
    fault "$name is not on the south edge between the sample column and the decoder group"
  }
}

# compact only: the sample column's gaps and strip, and the east form's band
if {$level eq "prx_compact"} {
  set edges [list [$die yMin]]
  foreach wrapper {u_sb0 u_sb1 u_sb2 u_sb3} {
    set box [[dict get $macros $wrapper] getBBox]
    lappend edges [$box yMin] [$box yMax]
  }
  lappend edges [$die yMax]
  set gaps [lmap {low high} $edges { format %.1f [um [expr {$high - $low}]] }]
  puts "column gaps bottom to top [join $gaps {, }] um"

  # No rows in the gaps or the west channel, but for the buffer strips: two rows across each read
  # data channel and four in the west channel beside the sample pins.
  set row_limit [expr {[$sb0 xMax] + round(2.0 * $dbu)}]
  set strip_rows [dict create]
  set early_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $row_limit} continue
    set gap ""
    foreach {lower upper} {u_sb0 u_sb1 u_sb1 u_sb2 u_sb2 u_sb3} {
      if {[$box yMin] >= [[[dict get $macros $lower] getBBox] yMax] + round(2.0 * $dbu)
          && [$box yMax] <= [[[dict get $macros $upper] getBBox] yMin] - round(2.0 * $dbu)} {
        set gap "$lower to $upper"
      }
    }
    if {$gap eq ""} {
      lappend early_rows [list [$row getName] [$box xMin]]
    } else {
      dict lappend strip_rows $gap [$row getName]
      if {$gap eq "u_sb1 to u_sb2" && [$box xMax] > [$sb0 xMin] - round(2.0 * $dbu)} {
        fault "row [$row getName] of the port 0 channel reaches past the west channel"
      }
    }
  }
  if {[llength $early_rows]} {
    lassign [lindex [lsort -integer -index 1 $early_rows] 0] name x
    fault [format "%d rows start west of the sample column's edge and halo (x = %.2f um) outside the inner gaps' strips, the westmost %s at %.2f um" \
      [llength $early_rows] [um $row_limit] $name [um $x]]
  }
  foreach {gap expected} {{u_sb0 to u_sb1} 2 {u_sb1 to u_sb2} 4 {u_sb2 to u_sb3} 2} {
    set count [expr {[dict exists $strip_rows $gap] ? [llength [dict get $strip_rows $gap]] : 0}]
    puts "strip rows in the gap $gap: $count"
    if {$count != $expected} {
      fault "$count rows in the gap $gap, not the strip's $expected"
    }
  }

  # The east form's pins hang from 20 um below the band's top at the pitch that the payload-east
  # script takes from the same variable, with the same default.
  set east_pitch 6.8
  if {[info exists ::env(EAST_PIN_PITCH)]} {
    set east_pitch $::env(EAST_PIN_PITCH)
  }
  set east_pins [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] m_axis_*]]
  set east_band ""
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [[$blockage getBBox] xMax] == [$die xMax]} {
      set east_band [$blockage getBBox]
    }
  }
  if {$east_band eq ""} {
    fault "no east band"
  } else {
    set ext2 [[dict get $macros u_ext2] getBBox]
    set needed [expr {($east_pins - 1) * $east_pitch + 2 * 20.0}]
    puts [format "east band: %.2f to %.2f um, %.2f um high, %.2f um needed for %d pins at %s um" \
      [um [$east_band yMin]] [um [$east_band yMax]] [um [$east_band dy]] $needed $east_pins $east_pitch]
    if {[info exists keepout_south] && [$east_band yMax] != $keepout_south} {
      fault [format "the east band ends at y = %.2f um, not at the keep-out's south edge, %.2f um" \
        [um [$east_band yMax]] [um $keepout_south]]
    }
    if {[$east_band xMin] != [$ext2 xMin]} {
      fault [format "the east band starts at x = %.2f um, not at u_ext2's west edge, %.2f um" \
        [um [$east_band xMin]] [um [$ext2 xMin]]]
    }
    if {[um [$east_band dy]] < $needed - 0.001} {
      fault [format "the east band is %.2f um high, too low for %d pins at %s um with 20 um at both ends" \
        [um [$east_band dy]] $east_pins $east_pitch]
    }
  }
}

# scan chains, placed stage only
proc clock_port {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# the output of a buffer, an inverter or a scan_en gate on a scan path
proc repeater_output {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "A" || ![regexp {__(buf|bufbuf|bufinv|clkbuf|dlygate|dlymetal|inv|clkinv|clkinvlp|and2)_} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach pin {X Y} {
    set out [$inst findITerm $pin]
    if {$out ne "NULL"} { return [$out getNet] }
  }
  return NULL
}

# the scan data pins that a net reaches through repeaters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      lappend found $inst
    } elseif {[set out [repeater_output $iterm]] ne "NULL"} {
      lappend found {*}[scan_loads $out]
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [set out [repeater_output $iterm]] ne "NULL"} {
      if {[reaches_port $out $name]} { return 1 }
    }
  }
  return 0
}

if {$::env(CHECK_STAGE) eq "place"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {lclkp} [[$inst getMaster] getName]]} {
      fault "[$inst getName] is not a scan flop"
    }
  }
  set lengths {}
  set spares_met {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clock [expr {$chain < 7 ? "core_clk" : "pclk"}]
    set length 0
    set tail ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} break
      if {[llength $loads] > 1} {
        fault "chain $chain forks after $length flops"
        break
      }
      set inst [lindex $loads 0]
      if {[string match spare_* [$inst getName]]} {
        fault "chain $chain takes the spare [$inst getName]"
        set net [[$inst findITerm Q] getNet]
        if {[dict exists $spares_met [$inst getName]] || $net eq "NULL"} break
        dict set spares_met [$inst getName] 1
        continue
      }
      if {[dict get $scan_flops [$inst getName]]} {
        fault "chain $chain meets [$inst getName] twice"
        break
      }
      dict set scan_flops [$inst getName] 1
      if {[clock_port [$inst findITerm CLK]] ne $clock} {
        fault "chain $chain takes [$inst getName], which is not on $clock"
      }
      set enable [[$inst findITerm SCE] getNet]
      if {$enable eq "NULL"} {
        fault "[$inst getName] has no scan enable"
      }
      incr length
      set tail $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      fault "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$tail ne "" && [string match *stage1* [$tail getName]]} {
      fault "chain $chain ends on the synchronizer stage [$tail getName]"
    }
    puts "chain $chain: $length flops on $clock"
    lappend lengths $length
  }
  set core_lengths [lrange $lengths 0 6]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fault "core_clk chains are not balanced: $core_lengths"
  }
  dict for {name stitched} $scan_flops {
    if {!$stitched} {
      fault "$name is on no chain"
    }
  }
}

# spare groups, placed stage only
set spare_mix {
  sky130_fd_sc_hd__conb_1 1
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
set control_reach 150.0
set region_pitch 350.0
if {[info exists ::env(SPARE_REGION_PITCH)]} {
  set region_pitch [expr {double($::env(SPARE_REGION_PITCH))}]
}
set region_share 0.25

proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [string match *__conb_* [[[$other getInst] getMaster] getName]]
    }
  }
  return 0
}

if {$::env(CHECK_STAGE) eq "place"} {
  set band ""
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [[$blockage getBBox] xMax] == [$die xMax]} {
      set box [$blockage getBBox]
      set band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$band eq ""} {
    fault "no east band"
    set band {0 0 0 0}
  }
  set macro_boxes [lmap inst [dict values $macros] { $inst getBBox }]

  # every spare in its group, placed clear of the band and the macros, inputs tied
  set groups [dict create]
  set standard_cells 0
  set spare_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill)_} [$master getName]]} continue
    incr standard_cells
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spare_cells
    if {![regexp {^spare_([0-9]+)_} $name -> group]} {
      fault "$name has the spare prefix but no group"
      continue
    }
    dict lappend groups $group $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      fault "$name is not placed"
    }
    if {[overlaps $box {*}$band]} {
      fault "$name lies in the east band"
    }
    foreach macro_box $macro_boxes {
      if {[overlaps $box [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]} {
        fault "$name lies over a macro"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && ![tied $iterm]} {
        fault "$name/[[$iterm getMTerm] getName] is not tied"
      }
    }
    if {[$master isSequential]} {
      if {[set port [clock_port [$inst findITerm CLK]]] ne ""} {
        fault "spare flop $name is clocked from $port"
      }
      if {[$inst isDoNotTouch]} {
        fault "spare flop $name is dont_touch, which stops the tree builder"
      }
    } elseif {![$inst isDoNotTouch]} {
      fault "$name is not dont_touch"
    }
  }

  # count of groups against the plan kept in the database, and each group's mix
  set planned [odb::dbIntProperty_find $block spare_groups]
  if {$planned eq "NULL" || $planned eq ""} {
    fault "the database holds no count of spare groups"
  } elseif {[dict size $groups] != [$planned getValue]} {
    fault "[dict size $groups] spare groups, planned [$planned getValue]"
  }
  if {[dict size $groups] == 0} {
    fault "no spare groups"
  }
  set centres {}
  dict for {group members} $groups {
    set mix [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      dict incr mix [[$inst getMaster] getName]
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict for {master count} $spare_mix {
      set found [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
      if {$found != $count} {
        fault "spare group $group has $found of $master, not $count"
      }
    }
    foreach master [dict keys $mix] {
      if {![dict exists $spare_mix $master]} {
        fault "spare group $group has a $master, which is not in the mix"
      }
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set share [expr {100.0 * $spare_cells / max(1, $standard_cells)}]
  puts [format "spares: %d groups, %d cells, %.2f%% of %d placed cells" [dict size $groups] $spare_cells $share $standard_cells]
  if {$share < 0.8 || $share > 1.2} {
    fault [format "spares are %.2f%% of the placed cells, not 1%% +- 0.2" $share]
  }

  # every control register within reach of a group
  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lclkp* [$master getName]]} continue
    if {![regexp {^([^.]+)\.} [$inst getName] -> unit] || $unit ni $control_units} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e18
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
    if {[um $nearest] > $control_reach} {
      fault [format "%s is %.1f um from the nearest spare group" [$inst getName] [um $nearest]]
    }
  }
  if {$worst_name eq ""} {
    fault "no registers in $control_units"
  }
  puts [format "spares: the farthest control register, %s, is %.1f um from a group" $worst_name [um $worst]]

  # a group in every tile of the region grid with enough rows outside the band
  set columns [expr {max(1, round([$core dx] / ($region_pitch * $dbu)))}]
  set lines [expr {max(1, round([$core dy] / ($region_pitch * $dbu)))}]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $lines}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set row_area($column,$line) 0.0
      set group_count($column,$line) 0
    }
  }
  lassign $band band_x0 band_y0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set line [expr {min($lines - 1, int(($y - [$core yMin]) / $tile_height))}]
    for {set column 0} {$column < $columns} {incr column} {
      set tile_x0 [expr {[$core xMin] + $column * $tile_width}]
      set tile_x1 [expr {$tile_x0 + $tile_width}]
      if {$y > [lindex $band 1] && $y < [lindex $band 3]} {
        set tile_x1 [expr {min($tile_x1, [lindex $band 0])}]
      }
      set width [expr {min([$box xMax], $tile_x1) - max([$box xMin], $tile_x0)}]
      if {$width > 0} {
        set row_area($column,$line) [expr {$row_area($column,$line) + $width * [$box dy]}]
      }
    }
  }
  foreach centre $centres {
    lassign $centre x y
    incr group_count([expr {int(($x - [$core xMin]) / $tile_width)}],[expr {int(($y - [$core yMin]) / $tile_height)}])
  }
  puts "spares: groups in each region, north row first, - where a region has too few rows"
  for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    set counts {}
    for {set column 0} {$column < $columns} {incr column} {
      if {$row_area($column,$line) < $region_share * $tile_width * $tile_height} {
        lappend counts -
        continue
      }
      lappend counts $group_count($column,$line)
      if {$group_count($column,$line) == 0} {
        fault "no spare group in the region of column $column, line $line"
      }
    }
    puts "  [join $counts { }]"
  }
}

if {[llength $faults]} {
  error "[llength $faults] floorplan, scan and spare faults"
}
puts "floorplan, scan and spare checks pass"
