set stage_input $::env(RESULTS_DIR)/2_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $padded_masters -left 1 -right 1

# core_clk: taps at the centres of small clusters of registers, the clock gates among them,
# and a trunk of inverters over them by script (flow/clock_trunk.tcl, record K2); the tree
# builder builds the leaf level below each tap and the pclk tree
source flow/clock_trunk.tcl
set tap_nets [build_clock_trunk core_clk {24 100} {2 2 4 4} sky130_fd_sc_hd__clkinv_16]

# With MACRO_GATE_ROWS set, once the tree and the repairs are done, each gate that clocks a macro
# pin alone (through the tree builder's buffers, if any) is held (FIRM) at the row place nearest
# the pin that no fixed cell or hard blockage takes, and the legalizer moves the other cells out
# of its way. Left to the legalizer, a gate beside a pin with no row takes the nearest gap that
# placement and the repairs left, which can lie tens of microns along the row.
proc macro_pin_of_gate {gate} {
  set loads [clock_loads $gate]
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      return [lindex $loads 0]
    }
    if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} break
    set loads [clock_loads $inst]
  }
  return ""
}

proc hold_macro_gates {gates} {
  global block dbu
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [$blockage getBBox]
    }
  }
  foreach gate $gates {
    set pin [macro_pin_of_gate $gate]
    if {$pin eq ""} continue
    lassign [pin_centre $pin] pin_x pin_y
    set width [[$gate getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$best ne "" && abs($row_y - $pin_y) >= [lindex $best 0]} continue
      set slots [expr {([$box xMax] - [$box xMin] - $width) / $site_width}]
      set nearest [expr {min(max(round(($pin_x - $width / 2.0 - [$box xMin]) / double($site_width)), 0), $slots)}]
      set taken {}
      if {[dict exists $fixed [$box yMin]]} {
        set taken [dict get $fixed [$box yMin]]
      }
      foreach step {1 -1} {
        for {set slot $nearest} {$slot >= 0 && $slot <= $slots} {incr slot $step} {
          set x [expr {[$box xMin] + $slot * $site_width}]
          set distance [expr {hypot($x + $width / 2.0 - $pin_x, $row_y - $pin_y)}]
          if {$best ne "" && $distance >= [lindex $best 0]} break
          set free 1
          foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          foreach area $hard {
            if {$free && $x < [$area xMax] && $x + $width > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
              set free 0
            }
          }
          if {$free} {
            set best [list $distance $x [$box yMin] $row]
            break
          }
        }
      }
    }
    if {$best eq ""} {
      error "cts: no row place for the macro gate [$gate getName]"
    }
    lassign $best distance x y row
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    dict lappend fixed $y [list $x [expr {$x + $width}]]
    puts [format "cts: %s held %.1f um from its pin" [$gate getName] [expr {$distance / $dbu}]]
  }
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets [concat $tap_nets pclk] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.5 \
  -apply_ndr half
report_cts -out_file $reports_dir/3_cts.cts.rpt
detailed_placement

# The speed grade's trunk nets are held under CTS_TRUNK_MAX_CAP pF by cloned trunk cells, once the cells
# stand where the estimate can price their wires, since the macro gates' taps at the macro pins
# left one net of 0.50 pF, whose loads saw 0.65 ns of slew at sign-off (record F6).
if {[info exists ::env(CTS_TRUNK_MAX_CAP)]} {
  if {[llength [split_long_trunk_nets $::env(CTS_TRUNK_MAX_CAP) 3]]} {
    global_connect
    detailed_placement
  }
}

# branches that reach their registers early wait in delay cells, to within 0.4 ns of the latest
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
balance_clock_trunk $trunk_top $clock_taps 0.4 {
  sky130_fd_sc_hd__clkbuf_16 0.27 1.1 sky130_fd_sc_hd__clkbuf_8 0.27 1.9
  sky130_fd_sc_hd__clkbuf_4 0.28 3.9 sky130_fd_sc_hd__clkbuf_2 0.24 6.1
  sky130_fd_sc_hd__clkbuf_1 0.2 13
} 5
global_connect
detailed_placement

# the trunk and the tree builder's rule on its upper levels become double width and spacing on
# met3 and met4
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set ruled_nets 0
set trunk_net_names [dict create {*}[concat {*}[lmap net $trunk_nets { list [$net getName] 1 }]]]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" || [dict exists $trunk_net_names [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr ruled_nets
  }
}
puts "cts: $ruled_nets nets on the trunk rule"

# the repairs leave the hand-built levels and the taps as they are
foreach inst [concat $trunk_insts $clock_taps] {
  set_dont_touch [$inst getName]
}
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the first tree before any repair, for the speed grade's class report (CTS_TREE_DB)
if {[info exists ::env(CTS_TREE_DB)]} {
  write_db $::env(CTS_TREE_DB)
}

# setup at the slow corner
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# The timer gives no slew to a net that case analysis holds, such as the test enable that every
# gate copy loads, so the electrical repair runs with the test inputs free.
# Sign-off's extraction read up to 24% more slew than the placement estimate on the long runs
# through the decoder group's cross and on the test enable's tree (records D5 and D6), so this
# repair keeps 30% in hand.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 15
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The speed grade's long payload nets get slew buffers from that repair which cost the setup
# repair's gain (record F2), so with CTS_SETUP_AFTER_DESIGN set setup is repaired once more.
if {[info exists ::env(CTS_SETUP_AFTER_DESIGN)]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap
  # That repair's own moves left weak drivers on nets that it had stretched, up to 0.79 ns of
  # slew at sign-off on the gated grade (record F6), so the design repair runs once more.
  unset_case_analysis [get_ports {test_mode scan_en}]
  estimate_parasitics -placement
  repair_design -slew_margin 30 -cap_margin 15
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Hold at the fast corner. Sign-off's extraction at ff_n40C_1v95 makes the trunk's inverters,
# which drive long wires, about twice as fast as the placement estimate does, while the delay
# cells that balance the trunk change little; two branches that meet at ss can then lie 0.1 ns
# further apart there (record K2), so the repair keeps 0.15 ns in hand.
repair_timing -hold -hold_margin 0.15

# Shift mode times the scan inputs and the reset ports against a 40 ns clock with no input
# delay, so its hold and removal paths into the chain heads and reset synchronizers are
# repaired under its own constraints, and the functional ones are read back after.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.15
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MACRO_GATE_ROWS)]} {
  hold_macro_gates $::clock_taps
}
detailed_placement
check_placement -verbose
global_connect
write_stage 3_cts

estimate_parasitics -placement
set summary $reports_dir/3_cts.summary.rpt
report_clock_latency -digits 3 > $summary
report_clock_skew -digits 3 >> $summary
report_worst_slack -max -digits 3 >> $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_checks -scenes ss -path_delay max -group_path_count 5 > $reports_dir/3_cts.timing.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 >> $reports_dir/3_cts.timing.rpt
