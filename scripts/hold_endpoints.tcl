# Every hold, removal and output-hold endpoint of one revision at one corner and in one mode, on
# sign-off's extraction and with a given SDC, and the worst hold check into an SRAM macro in full.
# Written for the comparison of two SDCs on one layout, or of two layouts (scripts/hold_endpoints.py).
#
# env: ENDPOINTS_NETLIST ENDPOINTS_SPEF ENDPOINTS_SDC ENDPOINTS_CORNER ENDPOINTS_OUT, and
# SRAM_LIB_DIR (default build/flow/lib)
#
# ENDPOINTS_OUT is a tab-separated file:
#   endpoint PIN CLOCK ROLE SLACK_NS CHECK_NS macro|other   one line for each endpoint, clock and role
#   worst_macro PIN CHECK_NS UNCERTAINTY_NS SLACK_NS        the worst hold check into a macro
#   end COUNT

foreach name {ENDPOINTS_NETLIST ENDPOINTS_SPEF ENDPOINTS_SDC ENDPOINTS_CORNER ENDPOINTS_OUT} {
  if {![info exists ::env($name)]} {
    error "hold_endpoints: $name is not set"
  }
}
set corner $::env(ENDPOINTS_CORNER)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "build/flow/lib"}]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_count 9

foreach file [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $::env(ENDPOINTS_NETLIST) $::env(ENDPOINTS_SPEF) $::env(ENDPOINTS_SDC)] {
  if {![file isfile $file]} {
    error "hold_endpoints: no file $file"
  }
}

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(ENDPOINTS_NETLIST)
link_design prx

# The SPEF names its divider, which must be the session's while it is read; it is read again
# after the constraints, whose port budgets ask for arrivals. A warning means a net or pin that
# the netlist lacks.
proc read_parasitics {} {
  set file [open $::env(ENDPOINTS_SPEF)]
  set divider ""
  while {[gets $file line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $file
  if {$divider eq ""} {
    error "hold_endpoints: $::env(ENDPOINTS_SPEF) has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef $::env(ENDPOINTS_SPEF)
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  if {[regexp {(Warning|Error)[^\n]*} $messages message]} {
    error "hold_endpoints: $::env(ENDPOINTS_SPEF): $message"
  }
}
read_parasitics

set ::clock_tree_built 1
source $::env(ENDPOINTS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] != $macro_count} {
  error "hold_endpoints: [llength $macros] SRAM macros, expected $macro_count"
}
set macro_pins [dict create]
foreach pin [get_pins -of_objects $macros] {
  dict set macro_pins [get_full_name $pin] 1
}

set out [open $::env(ENDPOINTS_OUT) w]
set count 0
set worst ""
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [$end pin]]
  set clock [get_full_name [get_property $end endpoint_clock]]
  set role [$end check_role]
  set slack [expr {[$end slack] * 1e9}]
  set check [expr {[$end margin] * 1e9}]
  set kind [expr {[dict exists $macro_pins $pin] ? "macro" : "other"}]
  puts $out [join [list endpoint $pin $clock $role [format %.4f $slack] [format %.4f $check] $kind] \t]
  incr count
  if {$kind eq "macro" && $role eq "hold" && ($worst eq "" || $slack < [lindex $worst 1])} {
    set worst [list $pin $slack]
  }
}
if {$worst eq ""} {
  error "hold_endpoints: no hold check into a macro"
}

# the worst macro check in full, whose uncertainty and library hold time are read from the report
set pin [lindex $worst 0]
sta::redirect_string_begin
report_checks -path_delay min -to [get_pins $pin] -format full -digits 4
set report [sta::redirect_string_end]
puts $report
set fields {}
foreach {label key} {{clock uncertainty} uncertainty {library hold time} check {slack \((MET|VIOLATED)\)} slack} {
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+\\s+)?$label\\s*\$" $report -> value]} {
    error "hold_endpoints: no '$label' line in the report of $pin"
  }
  dict set fields $key $value
}
puts $out [join [list worst_macro $pin [dict get $fields check] [dict get $fields uncertainty] [dict get $fields slack]] \t]
puts $out [join [list end $count] \t]
close $out
