create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, which the timer reads at every corner. By the
# specification's section SRAM corners, their delays on early paths take the fast corner's factor,
set_timing_derate -early 0.63 -cell_delay [get_lib_cells */sky130_sram_*]
# their delays on late paths take the slow corner's factor,
set_timing_derate -late 2.03 -cell_delay [get_lib_cells */sky130_sram_*]
# and their setup constraints take the slow corner's factor too, which makes each setup check
# stricter, since every setup constraint in the macros' views is positive (0.103 ns).
set_timing_derate -late 2.03 -cell_check [get_lib_cells */sky130_sram_*]
# The views' hold constraints are negative (-0.056 ns) and have no corner dependence, so a hold
# check into a macro takes its constraint as zero: the macros' clock pins carry the clocks' hold
# uncertainty of 0.05 ns plus 0.056 ns. A pin's uncertainty replaces its clock's in the timer.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] -filter "is_register_clock == 1"]
# the 0.106 ns hold margin on those pins (clk0 and clk1 of every macro), in place of an early
# factor on the checks, which would make them only 21 ps stricter. The kit's rule is that an
# uncertainty on pins gives -setup beside -hold. A pin's uncertainty stands for every clock that
# reaches the pin, so its setup side is the largest clock setup uncertainty here, both clocks' 1.2 ns.
set_clock_uncertainty -setup 1.2 $sram_clock_pins
set_clock_uncertainty -hold 0.106 $sram_clock_pins
# Every timer takes an uncertainty from clock to clock ahead of a pin's, so core_clk's setup
# uncertainty is given again from core_clk to core_clk, and the setup checks into the macros,
# all clocked by core_clk, keep it.
set_clock_uncertainty -setup 1.2 -from [get_clocks core_clk] -to [get_clocks core_clk]

# held to the macros' own input limit, as in the functional mode
set_max_transition 0.5 [current_design]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# scan shift, with every clock gate open and the resets taken from their ports
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# core_clk ports and chains 0 to 6
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n smp_valid smp_sob smp_eob smp_i[*] smp_q[*] m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# pclk ports and chain 7
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[7]}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# the two clocks stay asynchronous in shift, and no chain crosses between them. Any path that
# still does is bounded to one shift period and not checked for hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
