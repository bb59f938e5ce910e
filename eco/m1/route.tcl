set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(SRAM_LEF_DIR)/$master.lef
}

# Every net outside the change is special wiring in this layout, so the router neither moves
# it nor routes it, and the change's nets are routed on met1 to met3 alone. Antennas are cured
# by metal alone, since no diode can be added.
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 0} {
    $net clearSpecial
  }
}
set route_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { lappend route_nets $net }
}
set_net_routing -layers met1-met3 $route_nets
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -bridge_antennas -no_timing -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
write_def $::env(ECO_ROUTED_SCRATCH_DEF)
