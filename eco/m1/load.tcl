set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(SRAM_LEF_DIR)/$master.lef
}
read_def $::env(ECO_ROUTED_DEF)

# the change's wires checked against the rules with every other wire in place
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_check_drc.rpt
write_db $::env(RESULTS_DIR)/4_route.odb
