# Setup slack at ss by path class, for the speed grade's run records: the worst slack, the number
# of endpoints and of failing endpoints of each class, on one stage's database. The classes are the
# specification's (section Speed grade: Where the time goes). The report reads timing only and
# judges nothing; sign-off times every path.
#
# CLASS_DB     the stage's database
# CLASS_SDC    the functional constraints that the classes are timed against
# CLASS_EAST_SDC  optional: the east budgets, read after the rest for the east port classes
# CLASS_SPEF   optional: a SPEF of the slow corner; else placement estimates
# CLASS_PROPAGATED  1 after the clock tree: clocks propagated, port budgets from the tree
# CLASS_OUT    the table, tab-separated: class, endpoints, failing, worst slack, worst endpoint
foreach name {CLASS_DB CLASS_SDC CLASS_OUT} {
  if {![info exists ::env($name)]} {
    error "timing_classes: $name is not set"
  }
}
set propagated [expr {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED) eq "1"}]
if {$propagated} {
  set ::clock_tree_built 1
}
set ::env(SDC) $::env(CLASS_SDC)
set stage_input $::env(CLASS_DB)
source flow/setup.tcl

proc read_parasitics {} {
  if {[info exists ::env(CLASS_SPEF)]} {
    read_spef -corner ss $::env(CLASS_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_parasitics
# the port budgets count from the clock arrivals, which the parasitics set, so the constraints are
# read again, and the parasitics after them, since a load set later is timed wrongly until then
read_sdc $::env(CLASS_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_parasitics

proc registers_matching {pattern} {
  set found {}
  foreach register [all_registers -cells] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  if {[llength $found] == 0} {
    error "timing_classes: no register matches $pattern"
  }
  return $found
}

proc data_pins {cells} {
  return [get_pins -of_objects $cells -filter "direction == input"]
}

# Every endpoint of the paths that the arguments select, one line each: its pin, required and
# arrival time and slack. The timer's own messages are passed over; any other line of the report
# that is neither a header nor such an endpoint stops the script.
proc class_endpoints {args} {
  utl::redirectStringBegin
  report_checks -scenes ss -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 {*}$args
  set text [utl::redirectStringEnd]
  set endpoints {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(max_delay/setup|recovery|setup|max) group } $line] \
        || [regexp {^Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line] \
        || $line eq "No paths found." || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\] } $line]} {
      continue
    }
    if {[regexp {^(\S+)( \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin cell required arrival slack]} {
      lappend endpoints [list $pin $slack]
      continue
    }
    error "timing_classes: cannot read the line '$line'"
  }
  return $endpoints
}

set rows {}
proc add_class {name endpoints} {
  global rows
  if {[llength $endpoints] == 0} {
    error "timing_classes: the class $name has no paths"
  }
  set worst ""
  set failing 0
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst $endpoint
    }
  }
  lappend rows [list $name [llength $endpoints] $failing [lindex $worst 1] [lindex $worst 0]]
}

# the three state-metric recursions, each from its registers back to them
set recursion {}
foreach metric {alpha beta_warm beta_out} {
  set registers [registers_matching "*u_siso.$metric\\\[*"]
  set recursion [concat $recursion [class_endpoints -from $registers -to [data_pins $registers]]]
}
add_class recursions $recursion

# the QPP address recursions of both interleavers, from their registers back to them
set qpp {}
foreach unit {u_read_address u_write_address} {
  set registers [registers_matching "u_turbo.$unit.*"]
  set qpp [concat $qpp [class_endpoints -from $registers -to [data_pins $registers]]]
}
add_class qpp_loop $qpp

# the estimator's and equalizer's registers, which the multipliers and the fit load
set registers [concat [registers_matching "u_estimator.*"] [registers_matching "u_equalizer.*"]]
add_class multipliers_fit [class_endpoints -to [data_pins $registers]]

# the sequencer's and ingest's registers, whose counters bind
set registers [concat [registers_matching "u_sequencer.*"] [registers_matching "u_ingest.*"]]
add_class counters [class_endpoints -to [data_pins $registers]]

# half-period reads from every macro's read ports
add_class sram_reads [class_endpoints -through [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] -filter "direction == output"]]

# the enables of the macros' own clock gates, each at its gate's clock pin; a design without them
# gets the row with no endpoints
set macro_gates {}
foreach gate [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] {
  if {[string match {*.u_clk[01]_gate.u_cell} [get_full_name $gate]]} {
    lappend macro_gates $gate
  }
}
if {[llength $macro_gates]} {
  add_class macro_gate_enables [class_endpoints -to [get_pins -of_objects $macro_gates -filter "name == GATE"]]
} else {
  lappend rows [list macro_gate_enables 0 0 - -]
}

# the core clock's ports at the budgets of CLASS_SDC
set sample_inputs [get_ports {smp_valid smp_sob smp_eob smp_i[*] smp_q[*]}]
add_class sample_inputs [class_endpoints -from $sample_inputs]
add_class tready [class_endpoints -from [get_ports m_axis_tready]]
set payload_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
add_class payload_outputs [class_endpoints -to $payload_outputs]

# every path of the mode
add_class all [class_endpoints]

# the same placement against the east budgets
if {[info exists ::env(CLASS_EAST_SDC)]} {
  read_sdc $::env(CLASS_EAST_SDC)
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  read_parasitics
  add_class east_sample_inputs [class_endpoints -from $sample_inputs]
  add_class east_tready [class_endpoints -from [get_ports m_axis_tready]]
  add_class east_payload_outputs [class_endpoints -to $payload_outputs]
}

set out [open $::env(CLASS_OUT) w]
puts $out "class\tendpoints\tfailing\tworst_slack_ns\tworst_endpoint"
foreach row $rows {
  puts $out [join $row \t]
  puts "timing_classes: [join $row { }]"
}
close $out
