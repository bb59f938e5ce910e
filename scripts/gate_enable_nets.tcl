# The enable nets of the clock gates on one stage's database, for the run records: for each net
# that reaches a gate's GATE pin, its driver, how many gate pins and pins in all it meets, its
# capacitance at ss, the worst slew at its gate pins and the worst setup slack there. The report
# reads timing only and judges nothing.
#
# GATE_DB          the stage's database
# GATE_SDC         the functional constraints
# GATE_PROPAGATED  1 after the clock tree
# GATE_OUT         the table, tab-separated, worst slack first
foreach name {GATE_DB GATE_SDC GATE_OUT} {
  if {![info exists ::env($name)]} {
    error "gate_enable_nets: $name is not set"
  }
}
set propagated [expr {[info exists ::env(GATE_PROPAGATED)] && $::env(GATE_PROPAGATED) eq "1"}]
if {$propagated} {
  set ::clock_tree_built 1
}
set ::env(SDC) $::env(GATE_SDC)
set stage_input $::env(GATE_DB)
source flow/setup.tcl
if {$propagated} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
read_sdc $::env(GATE_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block [ord::get_db_block]
set nets [dict create]
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm GATE]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "gate_enable_nets: [$inst getName]/GATE is not connected"
  }
  dict lappend nets [$net getName] "[$inst getName]/GATE"
}
if {![dict size $nets]} {
  error "gate_enable_nets: no clock gate in $::env(GATE_DB)"
}

set rows {}
dict for {name gate_pins} $nets {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  if {$driver eq ""} {
    set driver "port"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set cap [get_property [get_nets $name] capacitance]
  set worst_slew 0
  set worst_slack ""
  foreach gate_pin $gate_pins {
    set sta_pin [get_pins $gate_pin]
    set slew [get_property $sta_pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
    }
    set slack [get_property $sta_pin slack_max]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }
  lappend rows [list $name $driver [llength $gate_pins] $pins [format %.3f $cap] \
    [format %.3f $worst_slew] [format %.3f $worst_slack] [lindex $gate_pins 0]]
}
set out [open $::env(GATE_OUT) w]
puts $out [join {net driver gate_pins pins cap_pf worst_gate_slew_ns worst_gate_slack_ns first_gate_pin} \t]
foreach row [lsort -real -index 6 $rows] {
  puts $out [join $row \t]
}
close $out
puts "gate_enable_nets: [llength $rows] enable nets written to $::env(GATE_OUT)"
