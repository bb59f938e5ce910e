set ::clock_tree_built 1
set stage_input $::env(BASE_DIR)/5_final.odb
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters $padded_masters -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# the base's cells as signed off, fill aside, and the spares left out of the count
remove_fillers
set base_cells [dict create]
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr standard_cells
      break
    }
  }
}

# cells added, removed, resized and moved since the base
proc changes_since_base {} {
  global block base_cells
  set changes [dict create added {} removed {} resized {} moved {}]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $name
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $base_cells] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# east band: the soft blockage that the floorplan left between the decoder group and the keep-out
set die [$block getDieArea]
set band ""
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] != [$die xMax]} continue
  if {[$blockage isSoft]} {
    set band $box
  } elseif {[$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$band eq "" || $keepout eq ""} {
  error "eco: no east band or keep-out in the base"
}
if {[$band yMax] != [$keepout yMin]} {
  error "eco: the east band does not end at the keep-out"
}

# The bus hangs from the north end of the band, nearest the payload registers, at ten met3
# tracks a pin, or at the pitch that a level with a floorplan of its own gives. m_axis_tready goes last, beside the keep-out, because its path into the load
# enables of the output and skid registers is the longest of the bus.
set payload_order {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend payload_order "m_axis_tuser\[$bit\]"
}
lappend payload_order m_axis_tlast m_axis_tvalid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend payload_order "m_axis_tdata\[$bit\]"
}
lappend payload_order m_axis_tready
set pin_pitch 6.8
if {[info exists ::env(EAST_PIN_PITCH)]} {
  set pin_pitch [expr {double($::env(EAST_PIN_PITCH))}]
}
set band_margin 20.0
set die_east [expr {[$die xMax] / double($dbu)}]
set top_y [expr {[$band yMax] / double($dbu) - $band_margin}]
set bottom_y [expr {$top_y - ([llength $payload_order] - 1) * $pin_pitch}]
if {$bottom_y < [$band yMin] / double($dbu) + $band_margin} {
  error "eco: [llength $payload_order] pins do not fit in the east band"
}

# pins south to north, each with its port buffer moved beside it
global_route -start_incremental
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach name $payload_order {
  place_pin -pin_name $name -layer met3 -location [list $die_east [expr {$bottom_y + $index * $pin_pitch}]] -force_to_die_boundary
  set bterm [$block findBTerm $name]
  set cells [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $cells] != 1} {
    error "eco: $name meets [llength $cells] cells, not its port buffer alone"
  }
  set buffer [lindex $cells 0]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
  $buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] $row_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_route -end_incremental

# timing and limits on global routes with the pins moved
proc report_payload {file} {
  report_worst_slack -max -digits 3 > $file
  report_worst_slack -min -digits 3 >> $file
  report_checks -scenes ss -path_delay max -to [get_ports {m_axis_*}] -group_path_count 5 -format end >> $file
  report_checks -scenes ss -path_delay max -from [get_ports {m_axis_tready smp_*}] -group_path_count 5 -format end >> $file
  report_checks -scenes ss -path_delay max -from [get_ports {m_axis_tready}] >> $file
  report_checks -scenes ss -path_delay max -to [get_ports {m_axis_*}] >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
estimate_parasitics -global_routing
report_payload $reports_dir/eco.moved.rpt

# the payload paths: the gates from m_axis_tready to the registers, and the repeaters from the
# output registers to the port buffers
source flow/payload.tcl
set payload_cells [payload_cells $block $payload_order]
puts "eco: [dict size $payload_cells] cells on the payload paths"

# The long payload nets get repeaters and the payload paths are repaired. Every other cell and
# net of the base is held meanwhile, the clock tree with them, so that the repair and the
# legalizer change only these.
set payload_nets [dict create]
foreach inst [dict keys $payload_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set payload_nets $net 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $payload_cells $inst]} continue
  $inst setPlacementStatus LOCKED
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $payload_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set connections [dict create]
foreach net [dict keys $payload_nets] {
  dict set connections [$net getName] [pins_of $net]
}
if {[info exists ::env(DECAP_ROOM_DISTANCE)]} {
  source eco/decap_room.tcl
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [$inst getLocation]
  }
}
# Where the rows have room, the repair also swaps pins and sizes every cell of a failing path, with
# a margin, because sizing the worst cells alone stalled 0.22 ns short on the TREADY tree of both
# east forms, and their extracted wires read up to 0.06 ns slower than the estimates of the final
# stage. The compact's packed rows take the full repair only once its grown cells are back
# beside their places (below), since sizing them all here moves them hundreds of um.
set eco_setup_margin 0.15
# The change keeps the logic of the base (sign-off's frozen item), so no timing repair of this
# stage rebuilds a cone of logic; one rebuilt cone before u_payload's registers failed that item
# on the compact's east form in run R14.
set eco_keep_logic [keep_logic_options]
global_route -start_incremental
repair_design
estimate_parasitics -global_routing
if {[info exists ::env(ECO_REPAIR_MARGINS)] && ![info exists ::env(DECAP_ROOM_DISTANCE)]} {
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_keep_logic
} else {
  repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_last_gasp
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [[$inst getMaster] getName] ne [lindex [dict get $base_cells $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
# On the compact's east form the repair finds no free site beside many of the cells that it
# grows, and puts them hundreds of um away along their rows. Those cells go back with room made
# beside them (eco/decap_room.tcl), and the repair runs once more from there.
if {[info exists ::env(DECAP_ROOM_DISTANCE)]} {
  keep_cells_near $::env(DECAP_ROOM_DISTANCE)
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_keep_logic
  # with the compact's tree stage's margins, since routing adds to the long payload nets
  repair_design -slew_margin 30 -cap_margin 15
  detailed_placement
}
# The speed grade's east form: the timing repair's new buffers can leave a net at the slew limit
# once routed (record F2), so a design repair with the tree stage's margins follows
# (ECO_REPAIR_MARGINS).
if {[info exists ::env(ECO_REPAIR_MARGINS)] && ![info exists ::env(DECAP_ROOM_DISTANCE)]} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 30 -cap_margin 15
  detailed_placement
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $base_cells $name] 3]
  }
}
foreach object $held {
  if {![info exists destroyed_decaps] || ![dict exists $destroyed_decaps $object]} {
    $object setDoNotTouch 0
  }
}
check_placement -verbose

# wires of every net that meets a changed cell or a moved pin, or whose pins changed, are routed anew
set changes [changes_since_base]
set touched [dict create]
dict for {name pins} $connections {
  set net [$block findNet $name]
  if {$net ne "NULL" && [pins_of $net] ne $pins} {
    dict set touched $name $net
  }
}
foreach kind {added resized moved} {
  foreach name [dict get $changes $kind] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach name $payload_order {
  set net [[$block findBTerm $name] getNet]
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed anew"
global_route -end_incremental

estimate_parasitics -global_routing
report_payload $reports_dir/eco.repaired.rpt

proc route_detail {} {
  global reports_dir
  file delete $reports_dir/eco.drc.rpt
  detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -output_drc $reports_dir/eco.drc.rpt \
    -verbose 1
  set drc_report [open $reports_dir/eco.drc.rpt]
  set violations [regexp -all {violation type} [read $drc_report]]
  close $drc_report
  if {$violations} {
    error "eco: $violations violations left, see $reports_dir/eco.drc.rpt"
  }
}
route_detail

# a rerouted long net can break the antenna rule again
for {set round 1} {[check_antennas -report_file $reports_dir/eco.antenna.rpt]} {incr round} {
  if {$round > 3} {
    error "eco: antenna violations left, see $reports_dir/eco.antenna.rpt"
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  check_placement -verbose
  global_connect
  route_detail
}

# slew and capacitance on the routed wires, the antenna loop after any net routed again
proc route_with_antennas {} {
  global reports_dir
  route_detail
  for {set round 1} {[check_antennas -report_file $reports_dir/eco.antenna.rpt]} {incr round} {
    if {$round > 3} {
      error "eco: antenna violations left, see $reports_dir/eco.antenna.rpt"
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    check_placement -verbose
    global_connect
    route_detail
  }
}
source flow/routed_repair.tcl
repair_routed_limits $reports_dir/eco.routed_limits.rpt $eco_setup_margin 30 route_with_antennas 0.425 0.5 $eco_keep_logic
source flow/routed_timing.tcl
repair_routed_setup $reports_dir/eco.routed_setup.rpt 0.1 30 route_with_antennas \
  [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports_dir/eco.drc.rpt]

# the change against the base, with the router's antenna cells
set changes [changes_since_base]
set count 0
set file [open $reports_dir/eco.changes.rpt w]
foreach kind {added removed resized moved} {
  set names [dict get $changes $kind]
  incr count [llength $names]
  puts $file "$kind [llength $names]"
}
puts $file [format "changed %d of %d standard cells of the base, %.2f%%" $count $standard_cells [expr {100.0 * $count / $standard_cells}]]
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] {
    puts $file "$kind $name"
  }
}
close $file
puts [format "eco: %d of %d standard cells changed (%.2f%%)" $count $standard_cells [expr {100.0 * $count / $standard_cells}]]

write_stage 4_route
