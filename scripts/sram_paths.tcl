foreach name {PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_OUT} {
  if {![info exists ::env($name)]} {
    error "sram_paths: $name is not set"
  }
}
set corner $::env(PATHS_CORNER)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "build/flow/lib"}]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set macro_count 9

foreach file [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC)] {
  if {![file isfile $file]} {
    error "sram_paths: no file $file"
  }
}

# design at one corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_TT_1p8V_25C.lib
}
read_verilog $::env(PATHS_NETLIST)
link_design prx

# The SPEF names its divider, which must be the session's while it is read. It is read again
# after the constraints, whose port budgets ask for arrivals and leave the nets' reduced
# models behind, as sign-off's own timing session does. A warning means a net or pin that the
# netlist lacks, which would time with no wire.
proc read_parasitics {} {
  set file [open $::env(PATHS_SPEF)]
  set divider ""
  while {[gets $file line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $file
  if {$divider eq ""} {
    error "sram_paths: $::env(PATHS_SPEF) has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef $::env(PATHS_SPEF)
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  if {[regexp {(Warning|Error)[^\n]*} $messages message]} {
    error "sram_paths: $::env(PATHS_SPEF): $message"
  }
}
read_parasitics

# constraints as timed on the built tree
set ::clock_tree_built 1
source $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# worst path of each macro, side and check
set macros [get_cells -quiet *u_macro]
if {[llength $macros] != $macro_count} {
  error "sram_paths: [llength $macros] instances *u_macro, expected $macro_count"
}
set out [open $::env(PATHS_OUT) w]
foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
  set read [list -through [get_pins $macro/dout*]]
  set input [list -to [get_pins [lmap pin {csb* web* addr* din* wmask*} { string cat $macro/ $pin }]]]
  foreach {side selection} [list read $read input $input] {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
      if {$worst eq ""} {
        error "sram_paths: no $check path for the $side side of $macro"
      }
      lassign $worst slack from to
      puts $out [join [list path $corner $macro $side $check [format %.4f $slack] $from $to] \t]
    }
  }
}
puts $out [join [list end $corner] \t]
close $out
