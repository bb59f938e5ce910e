set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set part $::env(CHECK_PART)
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
  lappend part $::env(CHECK_CORNER)
}
set dir $::env(VIEWS_DIR)
set name $::env(VIEWS_NAME)
set failed 0

proc finding {ok text} {
  global part failed
  if {$ok} {
    puts "ok    $part: $text"
  } else {
    puts "FAIL  $part: $text"
    set failed 1
  }
}

# the names of the ports, one a line, for check_views.sh to compare between the views
proc write_ports {names} {
  global dir part
  set file [open $dir/work/ports.[lindex $part 0] w]
  puts $file [join [lsort $names] \n]
  close $file
}

# runs a script and gives back the warnings and errors that it printed
proc messages_of {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\nError: $result"
  }
  return [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
}

proc read_cell_libraries {corners} {
  global cell_lib_dir sram_masters
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
    }
  }
}

proc top_of {netlist} {
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> top]} {
      close $file
      return $top
    }
  }
  close $file
  error "no module in $netlist"
}

# the netlist without supplies at one corner, with that corner's SPEF
proc read_timed_netlist {corner spef} {
  global dir name
  read_cell_libraries [list $corner]
  set problems [messages_of {
    read_verilog $dir/$name.v
    link_design [top_of $dir/$name.v]
  }]
  finding [expr {[llength $problems] == 0}] "$name.v links with [llength [get_cells *]] cells and [llength [get_ports *]] ports[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
  if {$spef} {
    set problems [messages_of { read_spef $dir/${name}_$corner.spef }]
    finding [expr {[llength $problems] == 0}] "${name}_$corner.spef reads with [llength $problems] warnings[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
  }
}

# the timer warns of any derate over 2 (469), which the SRAM macros take by design
proc read_mode {mode} {
  global dir name
  set problems [lsearch -all -inline -not -regexp [messages_of { read_sdc $dir/${name}_$mode.sdc }] {^Warning 469: .*derating factor greater than 2\.0\.$}]
  finding [expr {[llength $problems] == 0}] "${name}_$mode.sdc reads with [llength $problems] warnings[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  set propagated [llength [lsearch -all [lmap clock [all_clocks] { $clock is_propagated }] 1]]
  finding [expr {[llength $clocks] == 2 && $propagated == 2}] "clocks [lsort $clocks], $propagated of them propagated"
}

# rectangles as {x0 y0 x1 y1} in microns
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
proc inside {x y rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

switch [lindex $part 0] {
  lef {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    set problems [messages_of { read_lef $dir/$name.lef }]
    finding [expr {[llength $problems] == 0}] "$name.lef reads with [llength $problems] warnings[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
    set lib [[ord::get_db] findLib $name]
    set masters [$lib getMasters]
    finding [expr {[llength $masters] == 1}] "one macro: [lmap master $masters { $master getName }]"
    set master [lindex $masters 0]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    finding [expr {[$master getType] eq "BLOCK"}] "class [$master getType], size $width x $height um"
    # the die of the DEF that the database was written with
    set def [open $::env(VIEWS_FROM)/5_final.def]
    while {[gets $def line] >= 0} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} continue
      if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> dx0 dy0 dx1 dy1]} break
    }
    close $def
    set die_width [expr {($dx1 - $dx0) / double($def_dbu)}]
    set die_height [expr {($dy1 - $dy0) / double($def_dbu)}]
    finding [expr {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}] "the size is the final DEF's die, $die_width x $die_height um"

    # the keep-out of the process monitor, a fifth of the width square in the north-east
    # corner (doc/integration.rst), less a micron at its inner edges for the floorplan's rounding
    set side [expr {$width / 5}]
    set keepout [list [expr {$width - $side + 1}] [expr {$height - $side + 1}] $width $height]
    # the same corner grown by that micron: grid points in the two-micron band round the
    # keep-out's inner edges may lie on either side of it, and are not sampled
    set keepout_band [list [expr {$width - $side - 1}] [expr {$height - $side - 1}] $width $height]

    set routing {met1 met2 met3 met4}
    set signal_layers {}
    set supply_layers {}
    set pins {}
    set names {}
    set off_edge {}
    set in_keepout {}
    dict set count SIGNAL 0
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      dict incr count [expr {$type in {POWER GROUND} ? $type : "SIGNAL"}]
      if {$type ni {POWER GROUND}} {
        lappend names [$mterm getName]
      }
      set on_edge 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
          if {$type in {POWER GROUND}} {
            dict set supply_layers $layer 1
            continue
          }
          dict set signal_layers $layer 1
          lappend pins [list [$mterm getName] $layer $rect]
          lassign $rect x0 y0 x1 y1
          if {$x0 <= 0 || $y0 <= 0 || $x1 >= $width || $y1 >= $height} {
            set on_edge 1
          }
          if {[overlap $rect $keepout] > 0} {
            lappend in_keepout [$mterm getName]
          }
        }
      }
      if {$type ni {POWER GROUND} && !$on_edge} {
        lappend off_edge [$mterm getName]
      }
    }
    write_ports $names
    finding [expr {[dict get $count SIGNAL] > 0 && [dict exists $count POWER] && [dict exists $count GROUND]}] "pins: $count"
    set signal_layers [lsort [dict keys $signal_layers]]
    set supply_layers [lsort [dict keys $supply_layers]]
    finding [expr {[llength $signal_layers] && [llength [lsearch -all -inline -not -exact -regexp $signal_layers {^met[1-4]$}]] == 0}] "signal pins on $signal_layers"
    finding [expr {$supply_layers eq "met5"}] "supply pins on $supply_layers"
    finding [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the die's edge [lrange $off_edge 0 4]"
    finding [expr {[llength $in_keepout] == 0}] "[llength $in_keepout] signal pins in the keep-out [lrange $in_keepout 0 4]"

    set obstructions {}
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    finding 1 "obstructions by layer: [dict map {layer rects} $obstructions { llength $rects }]"
    # each routing layer closed over the block away from the edges, at a grid of 40 by 40 points,
    # and open over the keep-out
    foreach layer [concat $routing met5] {
      set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
      set points 0
      set covered 0
      for {set i 1} {$i < 40} {incr i} {
        for {set j 1} {$j < 40} {incr j} {
          set x [expr {20 + ($width - 40) * $i / 40.0}]
          set y [expr {20 + ($height - 40) * $j / 40.0}]
          if {[inside $x $y $keepout_band]} continue
          incr points
          foreach rect $rects {
            if {[inside $x $y $rect]} {
              incr covered
              break
            }
          }
        }
      }
      set in_keepout 0.0
      foreach rect $rects {
        set in_keepout [expr {$in_keepout + [overlap $rect $keepout]}]
      }
      if {$layer in $routing} {
        finding [expr {$covered == $points && $in_keepout == 0}] "$layer closed at $covered of $points points inside the block, [format %.1f $in_keepout] um2 of it over the keep-out"
      } else {
        finding 1 "$layer closed at $covered of $points points inside the block, [format %.1f $in_keepout] um2 of it over the keep-out"
      }
    }
    # every signal pin reachable from outside the block: the obstructions on its layer may
    # cross its inner part, as the writer bloats the wire into it, but leave free the middle of
    # its edge on the die's boundary
    set blocked {}
    set crossed 0
    foreach pin $pins {
      lassign $pin pin_name layer rect
      if {![dict exists $obstructions $layer]} continue
      lassign $rect x0 y0 x1 y1
      set edge 0.005
      if {$x0 <= 0} {
        set probe [list $edge [expr {($y0 + $y1) / 2}]]
      } elseif {$x1 >= $width} {
        set probe [list [expr {$width - $edge}] [expr {($y0 + $y1) / 2}]]
      } elseif {$y0 <= 0} {
        set probe [list [expr {($x0 + $x1) / 2}] $edge]
      } elseif {$y1 >= $height} {
        set probe [list [expr {($x0 + $x1) / 2}] [expr {$height - $edge}]]
      } else {
        continue
      }
      set crosses 0
      foreach obstruction [dict get $obstructions $layer] {
        if {[overlap $rect $obstruction] > 0} {
          set crosses 1
        }
        if {[inside {*}$probe $obstruction]} {
          lappend blocked $pin_name
          break
        }
      }
      incr crossed $crosses
    }
    finding [expr {[llength $blocked] == 0}] "[llength $blocked] signal pins closed at the die's edge [lrange $blocked 0 4], $crossed crossed inside by an obstruction"
  }
  pwr_netlist {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
      read_lef $::env(SRAM_LEF_DIR)/$master.lef
    }
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
    foreach master $sram_masters {
      read_liberty $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
    }
    set problems [messages_of {
      read_verilog $dir/${name}_pwr.v
      link_design [top_of $dir/${name}_pwr.v]
    }]
    # cells without a signal pin (fill, taps) have no Liberty, which the link tells
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]] == 0} {
          lappend physical [$master getName]
        }
      }
    }
    set problems [lmap problem $problems {
      if {[regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $problem -> master] && $master in $physical} continue
      set problem
    }]
    set block [ord::get_db_block]
    finding [expr {[llength $problems] == 0}] "${name}_pwr.v links with [llength [$block getInsts]] cells and [llength [$block getBTerms]] ports[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
    set floating 0
    set supplies {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
          incr floating
        } else {
          dict incr supplies [[$iterm getNet] getName]
        }
      }
    }
    finding [expr {$floating == 0}] "supply pins of the cells: $supplies, $floating on no net"
  }
  liberty {
    set signatures {}
    foreach corner $corners {
      set problems [messages_of { read_liberty $dir/${name}_$corner.lib }]
      finding [expr {[llength $problems] == 0}] "${name}_$corner.lib reads with [llength $problems] warnings[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"
      set cells [get_lib_cells ${name}_$corner/*]
      finding [expr {[llength $cells] == 1}] "${name}_$corner: cell [lmap cell $cells { get_name $cell }]"
      set cell [lindex $cells 0]
      set directions {}
      set ports {}
      foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus] || [$pin is_bundle]} continue
        dict incr directions [get_property $pin direction]
        lappend ports [get_name $pin]
      }
      set sets [join [get_timing_edges -of_objects $cell]]
      set arcs 0
      set roles {}
      set checked {}
      set driven {}
      foreach set $sets {
        dict incr roles [$set role]
        incr arcs [llength [$set timing_arcs]]
        if {[$set role] in {setup hold recovery removal}} {
          dict set checked [get_name [$set to]] 1
        }
        if {[$set role] eq "Reg Clk to Q"} {
          dict set driven [get_name [$set to]] 1
        }
      }
      finding [expr {$arcs > 0}] "${name}_$corner: ports $directions, [llength $sets] arc sets with $arcs arcs: $roles"
      set inputs [lmap pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus] || [$pin is_bundle] || [get_property $pin direction] ne "input"} continue
        get_name $pin
      }]
      set outputs [lmap pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus] || [$pin is_bundle] || [get_property $pin direction] ne "output"} continue
        get_name $pin
      }]
      set unchecked [lmap port $inputs { if {[dict exists $checked $port]} continue; set port }]
      set undriven [lmap port $outputs { if {[dict exists $driven $port]} continue; set port }]
      finding 1 "${name}_$corner: [llength $unchecked] inputs without a setup or hold check: [lsort -dictionary $unchecked]"
      finding 1 "${name}_$corner: [llength $undriven] outputs without a clock-to-output arc: [lsort -dictionary $undriven]"
      lappend signatures [list [lsort $ports] [lsort -stride 2 $roles] $unchecked $undriven]
      if {$corner eq [lindex $corners 0]} {
        write_ports $ports
      }
    }
    finding [expr {[llength [lsort -unique $signatures]] == 1}] "the three corners have the same ports and the same kinds of arcs on the same ports"
  }
  timing {
    # one corner alone, as the level above times the block
    set corner $::env(CHECK_CORNER)
    read_timed_netlist $corner 1
    if {$corner eq [lindex $corners 0]} {
      write_ports [lmap port [get_ports *] { get_name $port }]
    }
    read_mode func
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    finding 1 "func at $corner: worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns"
  }
  shift {
    set corner $::env(CHECK_CORNER)
    read_timed_netlist $corner 0
    read_mode shift
  }
  default {
    error "check_views: unknown part $part"
  }
}
if {$failed} {
  exit 1
}
