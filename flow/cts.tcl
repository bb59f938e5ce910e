set stage_input $::env(RESULTS_DIR)/2_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters $padded_masters -left 1 -right 1

# clock pins halved by place
proc partition {pins max_count max_span} {
  global dbu
  set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
  set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $max_count && max($width, $height) <= $max_span * $dbu} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap pin $pins { list [lindex [[$pin getInst] getLocation] $axis] $pin }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [partition [lrange $sorted 0 $half-1] $max_count $max_span] \
    [partition [lrange $sorted $half end] $max_count $max_span]]
}

# A unit's clock gate can reach registers across the whole die, and the tree builder then pads
# every other branch to the depth of the tree below it. Each gate is copied so that every copy
# drives a small group of registers and sits at their centre.
proc split_clock_gate {inst max_count max_span} {
  global block
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set copy 0
  foreach members [partition $sinks $max_count $max_span] {
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gated_net [odb::dbNet_create $block "[$net getName]_copy$copy"]
      [$gate findITerm GCLK] connect $gated_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $gated_net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $gate setPlacementStatus PLACED
    incr copy
  }
  return [expr {$copy - 1}]
}

# clock gate copies
set gate_copies 0
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    incr gate_copies [split_clock_gate $inst 40 100]
  }
}
puts "cts: $gate_copies clock gate copies"
global_connect
detailed_placement

# clock trees
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.5 \
  -apply_ndr half
report_cts -out_file $reports_dir/3_cts.cts.rpt

# The tree builder places the root of core_clk some way into the core, where the weak driver
# that the constraints give the port is slow to reach it, so the root is moved beside the pin.
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
$root setLocation [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] [$clock_pin yMax]
$root setPlacementStatus PLACED
detailed_placement

# the tree builder's rule on the upper levels becomes double width and spacing on met3 and met4
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets"

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# The timer gives no slew to a net that case analysis holds, such as the test enable that every
# gate copy loads, so the electrical repair runs with the test inputs free.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design

# The test inputs' buffer trees, repaired to the limit on placement estimates, routed up to
# 0.539 ns at sign-off (record R13), so they are repaired again with 30% in hand, every other net
# held.
proc test_input_trees {ports} {
  global block
  set nets [dict create]
  set front [lmap port $ports { [$block findBTerm $port] getNet }]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $nets
}
set test_nets [test_input_trees {test_mode scan_en}]
set held {}
foreach net [$block getNets] {
  if {![dict exists $test_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "cts: [dict size $test_nets] nets in the test inputs' trees repaired with 30% in hand"
repair_design -slew_margin 30 -cap_margin 15
foreach net $held {
  $net setDoNotTouch 0
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Hold is repaired on placement estimates, which read the 200 worst core_clk endpoints up to
# 0.064 ns more kindly at ff than sign-off's extraction of the routed block (record H1). The
# margin is that difference plus the 0.05 ns that sign-off should still see.
set hold_margin 0.115
repair_timing -hold -hold_margin $hold_margin

# Shift mode times the scan inputs and the reset ports against a 40 ns clock with no input
# delay, so its hold and removal paths into the chain heads and reset synchronizers are
# repaired under its own constraints, and the functional ones are read back after.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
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
