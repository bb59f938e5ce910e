proc scan_twin {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> flop]} {
    return sky130_fd_sc_hd__s$flop
  }
  return ""
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no twin $twin_name for [$inst getName]"
    }

    # the twin has two more pins, so the flop is built anew on the same nets
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    incr count
  }
  global_connect
  puts "scan: $count flops swapped to their scan twins"
}

# follows a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} { set iterm $found ; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# orders flops in bands 60 um high, west to east and back, so that each link stays short
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / 60000}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# removes a net that nothing reads, and its driver once that drives nothing else
proc remove_unloaded {net} {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} { return }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} { return }
    lappend inputs $other
  }
  odb::dbInst_destroy $driver
  foreach other $inputs {
    remove_unloaded $other
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # flops by clock domain
  set domains [dict create core_clk {} pclk {}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
      error "scan: [$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
  }

  # chains 0 to 6 share core_clk evenly, chain 7 takes pclk
  set core_flops [serpentine [dict get $domains core_clk]]
  set total [llength $core_flops]
  set chains {}
  for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $total / 7}]
    set last [expr {($chain + 1) * $total / 7 - 1}]
    lappend chains [lrange $core_flops $first $last]
  }
  lappend chains [serpentine [dict get $domains pclk]]

  set scan_enable [port_net $block scan_en]
  set and_gate [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
  set chain 0
  foreach flops $chains {
    # a synchronizer's first stage must not drive a scan output, because its value is not settled
    set tail [llength $flops]
    while {[regexp {stage1} [[lindex $flops [incr tail -1]] getName]]} {}
    set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

    # both ends are gated by scan_en, so that the scan ports stay constant in functional operation
    set head [odb::dbInst_create $block $and_gate "scan_in_gate_$chain"]
    $head setLocation {*}[[lindex $flops 0] getLocation]
    $head setPlacementStatus PLACED
    [$head findITerm A] connect [port_net $block "scan_in\[$chain\]"]
    [$head findITerm B] connect $scan_enable
    set previous [odb::dbNet_create $block "scan_head_$chain"]
    [$head findITerm X] connect $previous

    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [output_net $block $inst]
    }

    # the scan output was tied low until now
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL"} {
      remove_unloaded $tie_net
    }
    set tail_gate [odb::dbInst_create $block $and_gate "scan_out_gate_$chain"]
    $tail_gate setLocation {*}[[lindex $flops end] getLocation]
    $tail_gate setPlacementStatus PLACED
    [$tail_gate findITerm A] connect $previous
    [$tail_gate findITerm B] connect $scan_enable
    set out_net [odb::dbNet_create $block "scan_tail_$chain"]
    [$tail_gate findITerm X] connect $out_net
    $scan_out connect $out_net
    puts "scan: chain $chain has [llength $flops] flops"
    incr chain
  }
  global_connect
}
