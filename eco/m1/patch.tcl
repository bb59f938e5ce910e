read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(ECO_BIND)
source eco/m1/changes.tcl
set cuts {}
set used {}
set route_nets {}
set gained {}
set reused {}
set cut_pins {}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc net {name} {
  set found [[ord::get_db_block] findNet $name]
  if {$found eq "NULL"} { error "eco: no net $name" }
  return $found
}

proc iterm {path} {
  set pin [lindex [split $path /] end]
  set name [string range $path 0 end-[expr {[string length $pin] + 1}]]
  set found [[instance $name] findITerm $pin]
  if {$found eq "NULL"} { error "eco: no pin $path" }
  return $found
}

# Moves a pin to another net, and lists the old connection for the cut at the pin
proc move_pin {iterm new_net} {
  global cuts route_nets gained
  set old [$iterm getNet]
  dict set route_nets [$new_net getName] 1
  lappend gained [list [$new_net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend cuts [list [$old getName] [$inst getName] [[$iterm getMTerm] getName]]
    dict set route_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $new_net
}

# spares
set output_pin {nand2 Y nor2 Y mux2 X sdfrtp Q buf X inv Y o21ai Y a21oi Y}

proc free_spare {inst} {
  global used
  if {[lsearch -exact $used [$inst getName]] >= 0} { return 0 }
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set attached [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$attached ne "NULL"} { return 0 }
    } elseif {$attached eq "NULL" || [$attached getName] ne "${group}_low"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {type point} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\[0-9\]+_${type}_\[a-z\]\$" [$inst getName]] || ![free_spare $inst]} continue
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { error "eco: no free $type spare" }
  return $best
}

# the copy of a bound signal whose pins lie nearest the point
proc nearest_net {names point} {
  set usable {}
  foreach name $names {
    if {![info exists ::env(ECO_AVOID_NETS)] || $name ni $::env(ECO_AVOID_NETS)} {
      lappend usable $name
    }
  }
  if {![llength $usable]} {
    error "eco: every net of {$names} is avoided"
  }
  set best ""
  set best_distance 0
  foreach name $usable {
    set candidate [net $name]
    foreach iterm [$candidate getITerms] {
      set d [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
  }
  return $best
}

# scan chains of core_clk, traced from their ports through repeaters
proc repeater_output {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "A" || ![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv|and2)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach pin {X Y} {
    set out [$inst findITerm $pin]
    if {$out ne "NULL"} { return [$out getNet] }
  }
  return NULL
}

proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[set out [repeater_output $iterm]] ne "NULL"} {
      lappend found {*}[scan_inputs $out]
    }
  }
  return $found
}

array set chain_of {}
array set next_scan_input {}
set chain_lengths {}
for {set chain 0} {$chain < 7} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  while {[llength [set inputs [scan_inputs $net]]] == 1} {
    set inst [[lindex $inputs 0] getInst]
    if {$previous ne ""} {
      set next_scan_input($previous) [lindex $inputs 0]
    }
    set chain_of([$inst getName]) $chain
    set previous [$inst getName]
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
puts "eco: core_clk chains before [join $chain_lengths { }]"

# a clock pin that reaches core_clk through buffers alone, and a reset from the core's synchronizer
proc ungated_core_clock {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "core_clk"}] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![regexp {__(clkbuf|buf|clkinv|inv)} [[$driver getMaster] getName]]} { return 0 }
    set iterm [$driver findITerm A]
  }
  return 0
}

# the first cell ahead of a reset pin that is not a buffer: the core's reset mux for core registers
proc reset_root {iterm} {
  if {$iterm eq "NULL"} { return "" }
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} { return [$driver getName] }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc core_reset {iterm} {
  global core_reset_root
  expr {[reset_root $iterm] eq $core_reset_root}
}

# Each new flop joins the nearest sound flop of a shortest chain: its clock leaf, reset and scan
# enable, and the chain after it, so that the chains stay within one flop of each other.
proc stitch {flop} {
  global chain_of next_scan_input chain_lengths
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set point [centre $flop]
  set best ""
  set best_distance 0
  foreach name [array names chain_of] {
    if {[lindex $chain_lengths $chain_of($name)] != $shortest || ![info exists next_scan_input($name)]} continue
    if {[string match *stage* $name]} continue
    set neighbour [instance $name]
    set d [distance [centre $neighbour] $point]
    if {$best ne "" && $d >= $best_distance} continue
    if {![ungated_core_clock [$neighbour findITerm CLK]] || ![core_reset [$neighbour findITerm RESET_B]]} continue
    set best $neighbour
    set best_distance $d
  }
  if {$best eq ""} { error "eco: no neighbour for [$flop getName]" }
  foreach pin {CLK RESET_B SCE} {
    move_pin [$flop findITerm $pin] [[$best findITerm $pin] getNet]
  }
  set following $next_scan_input([$best getName])
  set scan_net [$following getNet]
  move_pin [$flop findITerm SCD] $scan_net
  move_pin $following [[$flop findITerm Q] getNet]
  set chain $chain_of([$best getName])
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  puts [format "eco: %s joins chain %d after %s (%.1f um), before %s" [$flop getName] $chain [$best getName] \
    [expr {$best_distance / 1000.0}] [[$following getInst] getName]]
  return [list $chain [$best getName] [[$following getInst] getName]]
}

# anchors
set core_reset_root [reset_root [[instance $eco_bind(open_register)] findITerm RESET_B]]
if {$core_reset_root eq ""} { error "eco: the ingest registers' reset has no root" }
set anchor(ingest) [centre [instance $eco_bind(open_register)]]
# the sequencer's spares go beside the counter's old increment driver, which the new one replaces
foreach candidate [[net $eco_bind(no_discard)] getITerms] {
  if {[$candidate isOutputSignal]} {
    set anchor(sequencer) [centre [$candidate getInst]]
  }
}
set anchor(apb) [centre [instance $eco_bind(prdata4_register)]]
set prdata4_d [[instance $eco_bind(prdata4_register)] findITerm D]

# the new outputs' nets first, so that a later entry can feed an earlier one
array set output_net {}
foreach entry $eco_changes {
  lassign $entry output type near inputs
  set output_net($output) [odb::dbNet_create $block $output]
}

set report {}
set previous_point $anchor(ingest)
foreach entry $eco_changes {
  lassign $entry output type near inputs
  if {$near eq "between"} {
    set point [list [expr {([lindex $previous_point 0] + [lindex $anchor(sequencer) 0]) / 2}] \
      [expr {([lindex $previous_point 1] + [lindex $anchor(sequencer) 1]) / 2}]]
  } else {
    set point $anchor($near)
  }
  set spare [nearest_spare $type $point]
  lappend used [$spare getName]
  regexp {^(spare_[0-9]+)_} [$spare getName] -> group
  [net ${group}_low] setDoNotTouch 0
  $spare setDoNotTouch 0

  foreach {pin signal} $inputs {
    if {[info exists output_net($signal)]} {
      set source $output_net($signal)
    } elseif {$signal eq "prdata4_next"} {
      set source [$prdata4_d getNet]
      lappend reused [$source getName]
    } elseif {[info exists eco_bind($signal)]} {
      set source [nearest_net $eco_bind($signal) [centre $spare]]
      lappend reused [$source getName]
    } else {
      error "eco: $output reads $signal, which is neither bound nor made"
    }
    move_pin [$spare findITerm $pin] $source
  }
  [$spare findITerm [dict get $output_pin $type]] connect $output_net($output)
  lappend gained [list $output [$spare getName] [dict get $output_pin $type]]
  set neighbour {}
  if {$type eq "sdfrtp"} {
    set neighbour [stitch $spare]
  }
  lassign [centre $spare] x y
  lappend report [list $output $type [$spare getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $neighbour]
  set previous_point [centre $spare]
}

# loads moved to the new outputs
foreach move $eco_moves {
  lassign $move output loads
  if {$loads eq "prdata4_d"} {
    set pins [list $prdata4_d]
  } else {
    set pins {}
    foreach path $eco_bind($loads) { lappend pins [iterm $path] }
  }
  foreach pin $pins {
    lappend cut_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    move_pin $pin $output_net($output)
  }
}

foreach name $used {
  [instance $name] setDoNotTouch 1
}
puts "eco: core_clk chains after [join $chain_lengths { }]"

# the edited layout, whose wires still reach the moved pins, and the cuts the next step makes
write_def $::env(ECO_EDIT_DEF)
set file [open $::env(ECO_CUTS) w]
foreach cut $cuts { puts $file [join $cut " "] }
close $file
set file [open $::env(ECO_ROUTE_NETS) w]
foreach pin $gained { puts $file [join $pin " "] }
close $file
set file [open $::env(ECO_USED) w]
puts $file "set eco_bind(reused) {[join [lsort -unique $reused] { }]}"
puts $file "set eco_bind(cut_pins) {[join $cut_pins { }]}"
close $file
set file [open $::env(ECO_SPARES) w]
foreach row $report { puts $file [join $row "\t"] }
close $file
puts "eco: [llength $used] spares used, [llength $cuts] pins cut from their nets"
