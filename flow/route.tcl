set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/3_cts.odb
source flow/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_placement_padding -masters $padded_masters -left 1 -right 1

# The macro views must carry a gate area on every input, or nets into the SRAMs can break the
# antenna rule in the layout while the checker passes.
foreach master $sram_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && ![$mterm hasDefaultAntennaModel]} {
      error "route: $master/[$mterm getName] has no antenna gate area, so the macro LEF lacks the added values"
    }
  }
}

# In shift mode the resets come straight from their ports to a few flops: the synchronizers'
# own stages and the two APB outputs that reset on the raw pin. Their release reaches them up
# to 0.8 ns (core_rst_n) and 0.3 ns (presetn) before the removal check allows at ss_100C_1v60,
# because those flops hang at the end of the clock tree. Delay cells in front of just those
# pins keep the release behind the clock. They go in after the last timing repair and are
# held, since the repairs take them for spare buffers.
foreach {pattern count stages} {
  u_core_reset_sync.stage* 2 2
  u_apb_regs.u_reset_sync.stage* 2 1
  {u_apb_regs.apb_pready$_*} 1 1
  {u_apb_regs.irq$_*} 1 1
} {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == RESET_B"]
  if {[llength $pins] != $count} {
    error "route: expected $count reset pins on $pattern, found [llength $pins]"
  }
  foreach pin $pins {
    for {set stage 0} {$stage < $stages} {incr stage} {
      set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin \
        -buffer_name reset_release_delay -net_name reset_release_net]
      set_dont_touch $delay
    }
  }
}
detailed_placement
global_connect

# met5 carries the power grid alone
set_routing_layers -signal met1-met4 -clock met3-met4

# capacity held back on the lower layers, where pin access crowds the detailed router
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

utl::teeFileBegin $reports_dir/4_route.global_route.rpt
global_route -congestion_report_file $reports_dir/4_route.congestion.rpt -verbose
utl::teeFileEnd

# a net into a gate may be long enough to need a diode
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# decaps take the space left once the diodes are in, and the router then routes round them
source flow/decap.tcl

# timing on the global routes
estimate_parasitics -global_routing
set summary $reports_dir/4_route.summary.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary

proc route_detail {} {
  global reports_dir
  file delete $reports_dir/4_route.drc.rpt
  detailed_route \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -output_drc $reports_dir/4_route.drc.rpt \
    -verbose 1

  # the router lists what it leaves behind, and an empty report means a clean route
  set drc_report [open $reports_dir/4_route.drc.rpt]
  set violations [regexp -all {violation type} [read $drc_report]]
  close $drc_report
  if {$violations} {
    error "route: $violations violations left, see $reports_dir/4_route.drc.rpt"
  }
  if {[check_antennas -report_file $reports_dir/4_route.antenna.rpt]} {
    error "route: antenna violations left, see $reports_dir/4_route.antenna.rpt"
  }
}
route_detail

source flow/routed_repair.tcl
repair_routed_limits $reports_dir/4_route.routed_limits.rpt 0.15 20 route_detail 0.425 0.5
source flow/routed_timing.tcl
repair_routed_setup $reports_dir/4_route.routed_setup.rpt 0.1 20 route_detail \
  [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports_dir/4_route.drc.rpt]
write_stage 4_route
