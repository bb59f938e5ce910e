set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count 6

# libraries
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# scan twins are swapped in by the layout, and an enable flop's twin is the slowest of them
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers stay as written so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top prx {*}$sources
link_design prx

read_sdc -read_dir /opt/signoff $::env(SDC)

# the scan twins' longer setup and the placed wires cost about 0.4 ns, which the estimate
# does not see, so synthesis aims that much short of the core clock: 0.4 ns beyond the clock's
# own setup uncertainty (SYNTH_CORE_MARGIN, 0.775 ns for the base's 0.375)
set synth_core_margin 0.775
if {[info exists ::env(SYNTH_CORE_MARGIN)]} {
  set synth_core_margin $::env(SYNTH_CORE_MARGIN)
}
set_clock_uncertainty -setup $synth_core_margin [get_clocks core_clk]
# the SDC's uncertainty from core_clk to core_clk comes before the clock's own, so it takes the
# margin too
set_clock_uncertainty -setup $synth_core_margin -from [get_clocks core_clk] -to [get_clocks core_clk]

# the instantiated clock gates stay, even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# the speed grade builds at a higher effort (SYNTH_EFFORT); the released levels at the default
if {[info exists ::env(SYNTH_EFFORT)]} {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
} else {
  synthesize -stages $out_dir/stages
}

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_netlist $out_dir/prx.v
