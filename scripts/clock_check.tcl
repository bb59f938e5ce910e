set max_insertion 3.5
set max_skew 0.6
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set database $::env(CHECK_DB)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# every corner in one session, the macros by their typical view
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
  }
}
if {![file exists $database]} {
  error "clock check: no database $database"
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics come from one SPEF file a corner where a directory of them is given, from the
# extraction rules for a routed database, and from the placement for any other.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF_DIR)/$corner.spef
  }
  set parasitics "spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $reports_dir/clock_check.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Each sink counts midway between its early and late arrival of the rising edge, so that the
# on-chip derates widen neither figure.
proc sink_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock check: [get_full_name $pin] has no arrival of $clock at $corner"
  }
  return [expr {($early + $late) / 2}]
}

set report $reports_dir/clock_check.rpt
set file [open $report w]
puts $file "database $database, parasitics $parasitics"
puts $file [format "%-9s %-13s %6s %6s %9s %9s %9s %7s %9s %9s" clock corner sinks macros earliest mean latest skew macro_min macro_max]
set failures {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
  if {![llength $sinks]} {
    lappend failures "$clock reaches no register"
    continue
  }
  foreach corner $corners {
    set times {}
    set macro_times {}
    foreach pin $sinks {
      set time [sink_arrival $pin $clock $corner]
      lappend times $time
      if {[get_property [$pin instance] ref_name] in $sram_masters} {
        lappend macro_times $time
      }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    set macro_range {- -}
    if {[llength $macro_times]} {
      set macro_range [list [format %.3f [tcl::mathfunc::min {*}$macro_times]] [format %.3f [tcl::mathfunc::max {*}$macro_times]]]
    }
    puts $file [format "%-9s %-13s %6d %6d %9.3f %9.3f %9.3f %7.3f %9s %9s" $clock $corner [llength $times] [llength $macro_times] $earliest $mean $latest $skew {*}$macro_range]
    if {$latest > $max_insertion} {
      lappend failures [format "%s at %s: insertion %.3f ns over %.1f ns" $clock $corner $latest $max_insertion]
    }
    if {$skew > $max_skew} {
      lappend failures [format "%s at %s: skew %.3f ns over %.1f ns" $clock $corner $skew $max_skew]
    }
  }
}
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file
puts [read [set file [open $report]]][close $file]

if {[llength $failures]} {
  error "clock check: [llength $failures] failures, see $report"
}
puts "clock check: passed"
