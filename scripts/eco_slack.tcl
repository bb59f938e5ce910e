foreach name {SLACK_NETLIST SLACK_SPEF SLACK_SDC SLACK_CORNER SLACK_NETS SLACK_OUT} {
  if {![info exists ::env($name)]} {
    error "eco_slack: $name is not set"
  }
}
set corner $::env(SLACK_CORNER)
set mode [file rootname [file tail $::env(SLACK_SDC)]]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cell_lib_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "build/flow/lib"}]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# setup at the slow corner, hold at the fast one
switch -glob $corner {
  ss_* { lassign {setup max} check delay }
  ff_* { lassign {hold min} check delay }
  default { error "eco_slack: corner $corner is neither ss_* nor ff_*" }
}

set files [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $::env(SLACK_NETLIST) $::env(SLACK_SPEF) $::env(SLACK_SDC) $::env(SLACK_NETS)]
foreach master $sram_masters {
  lappend files $sram_lib_dir/${master}_TT_1p8V_25C.lib
}
foreach file $files {
  if {![file isfile $file]} {
    error "eco_slack: no file $file"
  }
}

# changed nets
set names {}
set file [open $::env(SLACK_NETS)]
while {[gets $file line] >= 0} {
  set name [lindex [split $line \t] 0]
  if {[string trim $name] eq "" || $name eq "net"} {
    continue
  }
  lappend names $name
}
close $file
if {![llength $names]} {
  error "eco_slack: $::env(SLACK_NETS) holds no net"
}

# design at one corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(SLACK_NETLIST)
link_design prx

# The list can hold a name as the DEF writes it (queue_base\[0\]\[5\]) or as the netlist does
# (\queue_base[0][5] with its closing space), and the timer knows it without either escape.
proc find_changed_net {name} {
  if {[string index $name 0] eq "\\"} {
    set plain [string trimright [string range $name 1 end]]
  } else {
    set plain [regsub -all {\\(.)} $name {\1}]
  }
  set net [sta::find_net $plain]
  if {$net eq "NULL" || $net eq ""} {
    error "eco_slack: net $name is not in $::env(SLACK_NETLIST)"
  }
  return $net
}
set nets {}
foreach name $names {
  lappend nets $name [find_changed_net $name]
}

# The SPEF is read with its own divider set, and read again after the constraints, whose port
# budgets ask for arrivals before the wires are known. A warning means a net or pin that the
# netlist lacks, which would be timed without its wire.
proc read_parasitics {} {
  set file [open $::env(SLACK_SPEF)]
  set divider ""
  while {$divider eq "" && [gets $file line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $file
  if {$divider eq ""} {
    error "eco_slack: $::env(SLACK_SPEF) has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef $::env(SLACK_SPEF)
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  if {[regexp {(Warning|Error)[^\n]*} $messages message]} {
    error "eco_slack: $::env(SLACK_SPEF): $message"
  }
}
read_parasitics

# constraints as timed on the built tree
set ::clock_tree_built 1
source $::env(SLACK_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# worst path through each net
set out [open $::env(SLACK_OUT) w]
puts $out [join [list run $mode $corner $check] \t]
foreach {name net} $nets {
  set selections [list [list -through $net]]

  # A clock net is on no data path, so the paths that it times are the ones launched and
  # captured by the registers that it clocks.
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_register_clock]} {
      lappend registers [$pin instance]
    }
  }
  if {[llength $registers]} {
    lappend selections [list -from $registers] [list -to $registers]
  }

  set worst ""
  foreach selection $selections {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  if {$worst eq ""} {
    puts $out [join [list net $name unconstrained - -] \t]
  } else {
    lassign $worst slack from to
    puts $out [join [list net $name [format %.4f $slack] $from $to] \t]
  }
}
puts $out [join [list end [llength $names]] \t]
close $out
