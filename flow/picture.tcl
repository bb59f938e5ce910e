set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$master.lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# cells and macros over the straps, without the rails that hide them
save_image -width 1400 \
  -display_option {Layers/met1 false} -display_option {Layers/met4 false} \
  -display_option {Layers/via false} -display_option {Layers/via2 false} \
  -display_option {Layers/via3 false} -display_option {Layers/via4 false} \
  -display_option {Instances/Physical/*  false} \
  $::env(REPORTS_DIR)/$::env(STAGE).png
