set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# the macro LEFs with antenna gate areas on their inputs, which the kit's views leave out
set sram_lef_dir [file normalize $::env(SRAM_LEF_DIR)]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# corners
define_corners ss ff
read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach master $sram_masters {
  read_liberty -corner ss $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
  read_liberty -corner ff $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
}

# design
if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design prx
}

# Constraints, where a warning means a name that matches nothing. The timer also warns of
# any derate over 2 (STA-0469), which the SRAM macros' slow-corner factor is by design.
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
foreach line [split $sdc_messages \n] {
  if {[regexp {\[(WARNING|ERROR) STA-([0-9]+)\]} $line -> kind number] && !($kind eq "WARNING" && $number eq "0469")} {
    error "constraints: $line"
  }
}

source $platform/setRC.tcl
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}

set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell {sky130_fd_sc_hd__conb_1}
# conb_1 and and2_0 beside buf_1, o21ai_0 or and3_1 break the kit's npc.2 rule, so every
# legalization keeps a free site on either side of them
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
# Steps that the layout tool may do its own way. These are OpenROAD's forms; the file that
# LAYOUT_HOOKS names, where it is set, gives the layout tool's in their place (tools/).
# extract_for_timing extracts the routed wires with the rules given and hands them to the timer;
# keep_logic_options are the options by which a timing repair rebuilds no cone of logic;
# routed_setup_options are those of the setup repair on routed wires (flow/routed_timing.tcl).
proc extract_for_timing {rules} {
  global results_dir
  extract_parasitics -ext_model_file $rules
  write_spef $results_dir/extract_for_timing.spef
  read_spef $results_dir/extract_for_timing.spef
  file delete $results_dir/extract_for_timing.spef
}
proc keep_logic_options {} {
  return {}
}
proc routed_setup_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

proc write_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog $results_dir/$name.v
}

proc require_no_unconstrained {name} {
  global reports_dir
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $reports_dir/$name.check_setup.rpt
  set report [string trim [read [set file [open $reports_dir/$name.check_setup.rpt]]]][close $file]
  if {$report ne ""} {
    error "constraints leave endpoints open, see $reports_dir/$name.check_setup.rpt"
  }
}
