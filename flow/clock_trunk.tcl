# The levels of the core_clk tree above its taps, built by script (record K2).
#
# Left to itself, the tree builder joins the upper levels in twos, zigzagging across the die, and
# pads the free branches to the depth of the gated ones, so that a register sat eight buffer
# levels and a gate below the pin, each clkbuf_16 level taking 0.3 to 0.45 ns at the slow corner,
# 0.26 ns of it the cell's own. Here:
#   taps   each clock gate is copied, a copy to each small cluster of its registers, and the
#          free registers and macro clock pins get a buffer to each cluster; every tap sits at
#          its cluster's centre, and the tree builder builds only the leaf level below it, so a
#          gate takes the place of the tap buffer instead of adding a level;
#   trunk  inverters (clkinv_16, about 0.1 ns of its own against 0.26) in a tree over the taps,
#          split from the top at the median of the wider side, in twos where the wires are long
#          and in fours lower down, each cell moved to the median of its driver and its loads so
#          that no level zigzags; an even number of inverters keeps the clock's edge;
#   root   an inverter beside the clock pin, on the port's net;
#   skew   a branch that reaches its registers early waits in a delay cell at the highest level
#          where it stays within the latest register, so the latest is not moved.

set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_tap_cell sky130_fd_sc_hd__clkbuf_4
set trunk_scene ss

# centre of an instance, and of a pin's shapes (a macro's clock pin lies on its edge)
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# items {x y payload} sorted along the wider side of their box
proc sort_wider {items} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items] [expr {max($width, $height)}]]
}

# Splits items at the median of their wider side until every part has at most max_count items
# and spans at most max_span microns.
proc cluster_items {items max_count max_span} {
  global dbu
  lassign [sort_wider $items] sorted span
  if {[llength $items] <= $max_count && $span <= $max_span * $dbu} {
    return [list $items]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_items [lrange $sorted 0 $half-1] $max_count $max_span] \
    [cluster_items [lrange $sorted $half end] $max_count $max_span]]
}

# Splits items into parts (a power of two) of equal count, each time at the median of the
# wider side.
proc split_items {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set sorted [lindex [sort_wider $items] 0]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 $half-1] [expr {$parts / 2}]] \
    [split_items [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# puts an instance's centre at x y, inside the core; detailed_placement makes it legal
proc place_centre {inst x y} {
  global block
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the clock input and output of a gate, buffer or inverter
proc clock_input {inst} {
  foreach name {CLK A} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
}

proc clock_output {inst} {
  foreach name {GCLK X Y} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
}

proc clock_loads {inst} {
  set loads {}
  foreach pin [[[clock_output $inst] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc clock_driver {inst} {
  foreach pin [[[clock_input $inst] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# A new cell at the centre of its loads (input pins), driving them on a net of its own, whose
# name differs from the cell's, since a netlist holds both in one name space.
proc drive_loads {name loads cell} {
  global block
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [clock_output $driver] connect $net
  set points {}
  foreach pin $loads {
    $pin disconnect
    $pin connect $net
    lappend points [pin_centre $pin]
  }
  place_centre $driver {*}[centroid $points]
  return $driver
}

# A clock gate is copied, a copy to each cluster of its registers, and every copy moves to the
# centre of its registers. Returns the copies, the gate itself first.
proc spread_clock_gate {gate max_count max_span} {
  global block clock_gate_cell
  set master [[ord::get_db] findMaster $clock_gate_cell]
  set gated [[$gate findITerm GCLK] getNet]
  set items {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      # a register counts at its centre, a macro at its clock pin, on its edge, so that a gate
      # that clocks a macro alone stands beside the pin
      if {[[[$pin getInst] getMaster] isBlock]} {
        lappend items [list {*}[pin_centre $pin] $pin]
      } else {
        lappend items [list {*}[inst_centre [$pin getInst]] $pin]
      }
    }
  }
  set copies {}
  foreach members [cluster_items $items $max_count $max_span] {
    if {![llength $copies]} {
      set copy $gate
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy[llength $copies]"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy[llength $copies]"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $members {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $net
      }
    }
    place_centre $copy {*}[centroid $members]
    lappend copies $copy
  }
  return $copies
}

# One cell of the trunk over taps {x y input_pin}: it splits them into as many parts as the
# first of fanouts gives and drives a cell for each part, or, with no fanout left, drives the
# taps themselves.
proc trunk_node {taps fanouts cell path} {
  if {![llength $fanouts]} {
    set loads [lmap tap $taps { lindex $tap 2 }]
  } else {
    set loads {}
    set index 0
    foreach part [split_items $taps [lindex $fanouts 0]] {
      lappend loads [clock_input [trunk_node $part [lrange $fanouts 1 end] $cell "${path}_$index"]]
      incr index
    }
  }
  set node [drive_loads "clk_trunk$path" $loads $cell]
  lappend ::trunk_insts $node
  return $node
}

# Moves each cell of the trunk, from the top down, to the median of its driver and its loads,
# which lies on a shortest way from the one to the others, a few times over.
proc refine_trunk_places {insts passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst [lreverse $insts] {
      set points [list [inst_centre [clock_driver $inst]]]
      foreach pin [clock_loads $inst] {
        lappend points [pin_centre $pin]
      }
      set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
      set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
      set middle [expr {[llength $points] / 2}]
      place_centre $inst [lindex $xs $middle] [lindex $ys $middle]
    }
  }
}

# Builds the taps, the trunk and the root of the clock on port net clock_name, and returns the
# nets below the taps, on which the tree builder is to build the leaf level. Sets ::clock_taps,
# ::trunk_top, and ::trunk_insts and ::trunk_nets (root, trunk and tap buffers, which the
# repairs are to leave alone).
#   tap:     most registers, and largest span in microns, of a cluster under one tap
#   fanouts: the branches of each level of the trunk from the top down; the lowest level drives
#            the taps, as many as fall to it
#   cell:    the trunk's cell, also the root's; the levels and the root must turn the clock over
#            an even number of times
proc build_clock_trunk {clock_name tap fanouts cell} {
  global block
  set ::trunk_insts {}
  set ::trunk_nets {}
  if {[string match *inv* $cell] && [llength $fanouts] % 2 == 1} {
    error "clock trunk: [expr {[llength $fanouts] + 2}] inverting levels would turn the clock over"
  }
  set clock_net [$block findNet $clock_name]

  # taps: the clock gates, spread over their registers, and buffers for the free sinks
  set free {}
  set gates {}
  foreach pin [$clock_net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend free [list {*}[pin_centre $pin] $pin]
    }
  }
  set taps {}
  foreach gate $gates {
    lappend taps {*}[spread_clock_gate $gate {*}$tap]
  }
  set gate_taps [llength $taps]
  set tap_buffers {}
  foreach members [cluster_items $free {*}$tap] {
    lappend tap_buffers [drive_loads "clk_tap_[llength $tap_buffers]" [lmap item $members { lindex $item 2 }] $::clock_tap_cell]
  }
  lappend taps {*}$tap_buffers
  puts "clock trunk: [llength $gates] gates in $gate_taps gate taps, [llength $tap_buffers] buffer taps"

  # the trunk from the top down, and the root beside the pin
  set top [trunk_node [lmap inst $taps { list {*}[inst_centre $inst] [clock_input $inst] }] $fanouts $cell ""]
  set root [drive_loads "clk_root" [list [clock_input $top]] $cell]
  [$root findITerm A] connect $clock_net
  set pin_box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
  place_centre $root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMax]
  refine_trunk_places $::trunk_insts 3
  lappend ::trunk_insts $root
  set ::trunk_nets [lmap inst $::trunk_insts { [clock_output $inst] getNet }]
  puts "clock trunk: [llength $::trunk_insts] trunk cells over [llength $taps] taps"
  lappend ::trunk_insts {*}$tap_buffers
  set ::trunk_top $top
  set ::clock_taps $taps
  return [lmap inst $taps { [[clock_output $inst] getNet] getName }]
}

# A trunk cell whose net carries more than max_cap pF by the placement estimate is cloned on the
# same input net, and the clone takes the half of its loads beyond the median of their wider side
# and stands at their centre. A few rounds, estimated again after each.
proc split_long_trunk_nets {max_cap rounds} {
  global block
  set clones {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set split 0
    foreach inst $::trunk_insts {
      if {[string match clk_tap_* [$inst getName]]} continue
      set net [[clock_output $inst] getNet]
      set cap [get_property [get_nets [$net getName]] capacitance]
      set loads [clock_loads $inst]
      if {$cap <= $max_cap || [llength $loads] < 2} continue
      set items [lmap pin $loads { list {*}[pin_centre $pin] $pin }]
      lassign [split_items $items 2] kept moved
      set name "[$inst getName]_clone"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      [clock_input $clone] connect [[clock_input $inst] getNet]
      set clone_net [odb::dbNet_create $block "${name}_net"]
      $clone_net setSigType CLOCK
      [clock_output $clone] connect $clone_net
      foreach item $moved {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $clone_net
      }
      place_centre $clone {*}[centroid [lmap item $moved { lrange $item 0 1 }]]
      lappend ::trunk_nets $clone_net
      puts [format "clock trunk: %s carries %.3f pF, its clone %s takes %d of its %d loads" \
        [$inst getName] $cap $name [llength $moved] [llength $loads]]
      lappend clones $clone
      incr split
    }
    if {!$split} {
      break
    }
    set ::trunk_insts [concat $::trunk_insts [lrange $clones end-[expr {$split - 1}] end]]
    set movable {}
    foreach inst $::trunk_insts {
      if {![string match clk_tap_* [$inst getName]] && [$inst getName] ne "clk_root"} {
        lappend movable $inst
      }
    }
    refine_trunk_places $movable 1
  }
  return $clones
}

# Arrival at the slow scene of the rising clock at a pin, midway between early and late as the
# clock check counts it, or of the falling output of an inverter.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::trunk_scene -digits 6 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late] ||
      [regexp {\(\S+ \^\) r ---:--- f (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "clock trunk: no clock arrival at $pin"
}

proc iterm_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# input capacitance of a pin in pF, by its Liberty view
proc pin_cap {pin} {
  set lib_pin [lindex [get_lib_pins -quiet */[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]] 0]
  return [expr {$lib_pin eq "" ? 0.005 : [get_property $lib_pin capacitance]}]
}

# sink pins below a tap, through the buffers that the tree builder put there
proc tap_sinks {tap} {
  set sinks {}
  foreach pin [clock_loads $tap] {
    set inst [$pin getInst]
    if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend sinks {*}[tap_sinks $inst]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

# a delay cell on the way into an instance's clock input, beside it
proc pad_input {inst cell} {
  global block
  set pin [clock_input $inst]
  set net [$pin getNet]
  set name "[$inst getName]_delay[incr ::trunk_delays]"
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $pin disconnect
  $pin connect $delayed
  place_centre $delay {*}[inst_centre $inst]
  lappend ::trunk_insts $delay
  lappend ::trunk_nets $delayed
}
set trunk_delays 0

# Skew by design, once the leaf level is built: from the top down, a branch whose earliest
# register is more than skew before the latest gets a delay cell at its input, if the cell keeps
# its latest register within the latest of all, else its branches are looked at; a few rounds,
# timed again after each. delay_cells {cell intrinsic resistance ...} estimate each cell's delay
# at the slow corner as intrinsic + resistance * load (ns, pF).
proc balance_clock_trunk {top taps skew delay_cells rounds} {
  set guard 0.03
  # the time from each tap's input to its earliest and latest register, which the trunk above
  # leaves as it is
  estimate_parasitics -placement
  set below {}
  foreach tap $taps {
    set in [clock_arrival [iterm_name [clock_input $tap]]]
    set times [lmap pin [tap_sinks $tap] { clock_arrival [iterm_name $pin] }]
    dict set below $tap [list [expr {[tcl::mathfunc::min {*}$times] - $in}] [expr {[tcl::mathfunc::max {*}$times] - $in}]]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    if {$round > 0} {
      estimate_parasitics -placement
    }
    # earliest and latest register below each tap and each cell of the trunk
    set span {}
    foreach tap $taps {
      set in [clock_arrival [iterm_name [clock_input $tap]]]
      lassign [dict get $below $tap] early late
      dict set span $tap [list [expr {$in + $early}] [expr {$in + $late}]]
    }
    set order [list $top]
    for {set i 0} {$i < [llength $order]} {incr i} {
      foreach pin [clock_loads [lindex $order $i]] {
        if {![dict exists $below [$pin getInst]]} {
          lappend order [$pin getInst]
        }
      }
    }
    foreach node [lreverse $order] {
      set early Inf
      set late -Inf
      foreach pin [clock_loads $node] {
        lassign [dict get $span [$pin getInst]] child_early child_late
        set early [expr {min($early, $child_early)}]
        set late [expr {max($late, $child_late)}]
      }
      dict set span $node [list $early $late]
    }
    lassign [dict get $span $top] earliest latest
    puts [format "clock trunk: round %d, registers from %.3f to %.3f ns" $round $earliest $latest]
    if {$latest - $earliest <= $skew} {
      break
    }

    set floor [expr {$latest - $skew}]
    set visit [list $top]
    set delays 0
    while {[llength $visit]} {
      set node [lindex $visit 0]
      set visit [lrange $visit 1 end]
      lassign [dict get $span $node] early late
      if {$early >= $floor} {
        continue
      }
      set room [expr {$latest - $late - $guard}]
      set want [expr {$floor - $early + $guard}]
      set load [pin_cap [clock_input $node]]
      set chosen ""
      set best Inf
      foreach {cell intrinsic resistance} $delay_cells {
        set delay [expr {$intrinsic + $resistance * $load}]
        if {$delay <= $room && abs($delay - $want) < $best} {
          set chosen $cell
          set best [expr {abs($delay - $want)}]
        }
      }
      if {$chosen ne "" && $node ne $top} {
        pad_input $node $chosen
        incr delays
      } elseif {![dict exists $below $node]} {
        lappend visit {*}[lmap pin [clock_loads $node] { $pin getInst }]
      }
    }
    puts "clock trunk: $delays delay cells"
    if {!$delays} {
      break
    }
  }
}
