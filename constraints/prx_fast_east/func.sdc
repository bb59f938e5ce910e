# Functional mode of the 100 MHz speed grade, payload on the east edge: the grade's constraints
# with the payload-east revision's port budgets (specification, section Speed grade: Clocks and budgets)
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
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
# reaches the pin, so its setup side is the largest clock setup uncertainty here, pclk's 0.6 ns.
set_clock_uncertainty -setup 0.6 $sram_clock_pins
set_clock_uncertainty -hold 0.106 $sram_clock_pins
# Every timer takes an uncertainty from clock to clock ahead of a pin's, so core_clk's setup
# uncertainty is given again from core_clk to core_clk, and the setup checks into the macros,
# all clocked by core_clk, keep it.
set_clock_uncertainty -setup 0.30 -from [get_clocks core_clk] -to [get_clocks core_clk]

# the macro tables end at 0.04 ns, which no cell drives over a wire. Every net is held to 0.5 ns
# instead, the limit of the macros' other inputs, so that the address and mask pins stay near the
# characterized range.
set_max_transition 0.5 [current_design]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# functional mode, with scan shifting off and the clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# sample input
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {smp_valid smp_sob smp_eob smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -max 6.25 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# payload stream
set_input_delay {*}$core_outside -max 6.8 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set payload_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 6.8 $payload_outputs
set_output_delay {*}$core_outside -min 0.0 $payload_outputs

# apb and interrupt
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# the resets assert asynchronously and are released through each domain's reset synchronizer, so
# they are bounded to one core_clk period to keep their wires short and are not checked for hold
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# core_clk and pclk are asynchronous. Toggles cross through two-flop synchronizers and the data
# they qualify is held, so each crossing is bounded to one core_clk period, which keeps the held
# data settled before the synchronized toggle can be seen. Hold is meaningless between the clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
