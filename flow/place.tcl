set stage_input $::env(RESULTS_DIR)/1_floorplan.odb
source flow/setup.tcl
source flow/scan.tcl
set block [ord::get_db_block]
set density 0.55

# a first placement gives the scan order, then pins move to face their cells
global_placement -density $density
stitch_scan_chains
source flow/pins.tcl
# the speed grade's pins stand where the base's placed layout has them (BASE_PINS, written by
# scripts/base_pins.py), so that the grade takes the base's place in the chip
if {[info exists ::env(BASE_PINS)]} {
  source $::env(BASE_PINS)
}

# every port that switches meets a buffer of its own, and the scan outputs, which are constant
# in functional operation and so left out by the port buffering, get theirs by hand
buffer_ports -inputs -outputs
for {set chain 0} {$chain < 8} {incr chain} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
}

require_no_unconstrained 2_place

# the speed grade's payload region
if {[info exists ::env(PAYLOAD_REGION)]} {
  set dbu [$block getDbUnitsPerMicron]
  source flow/payload_region.tcl
}

global_placement -timing_driven -routability_driven -density $density -skip_initial_place
estimate_parasitics -placement

# electrical repair, which also builds the trees of scan_en and test_mode under case analysis
repair_design -case_ports
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# spare groups go in after the tie repair, which would otherwise split their tie nets
source flow/spares.tcl

set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# legalization moves cells off their planned places, so the few nets it stretches are mended
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 2_place

# congestion by a global route that is not kept
utl::teeFileBegin $reports_dir/2_place.global_route.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/2_place.congestion.rpt
utl::teeFileEnd

# timing at the slow corner for setup and the fast corner for hold
estimate_parasitics -placement
set timing $reports_dir/2_place.timing.rpt
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {slew cap fanout} > $timing
report_checks -scenes ff -path_delay min -group_path_count 5 >> $timing

# half-period reads from every macro
report_checks -scenes ss -path_delay max -through [get_pins *u_macro/dout1*] -group_path_count 9 -endpoint_path_count 1 > $reports_dir/2_place.sram_read.rpt

# the state-metric recursions close in one cycle
set siso_report $reports_dir/2_place.siso.rpt
file delete $siso_report
foreach metric {alpha beta_warm beta_out} {
  set metric_registers {}
  foreach register [all_registers -cells] {
    if {[string match "*u_siso.$metric\\\[*" [get_full_name $register]]} {
      lappend metric_registers $register
    }
  }
  if {[llength $metric_registers] == 0} {
    error "place: no $metric registers in the SISO"
  }
  report_checks -scenes ss -path_delay max -from $metric_registers -to $metric_registers -group_path_count 2 >> $siso_report
}

# static drop, with every macro drawing 6 mW beside the logic at default activity
set_pdnsim_net_voltage -net VDD -voltage 1.8
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.006 -corner ss
  }
}
utl::teeFileBegin $reports_dir/2_place.ir.rpt
analyze_power_grid -net VDD -corner ss
analyze_power_grid -net VSS -corner ss
utl::teeFileEnd

# setup binds at ss and hold at ff, so the worst of both corners is reported
report_design_area > $reports_dir/2_place.summary.rpt
report_worst_slack -max -digits 3 >> $reports_dir/2_place.summary.rpt
report_wns -max -digits 3 >> $reports_dir/2_place.summary.rpt
report_tns -max -digits 3 >> $reports_dir/2_place.summary.rpt
report_worst_slack -min -digits 3 >> $reports_dir/2_place.summary.rpt
