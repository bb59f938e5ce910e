# One unit of the RTL alone, for its equality check against the reference RTL: registers kept
# under their names, constant and equal ones too, with the same polarity.
# arguments: TOP OUT_DIR SOURCES..
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$sources
link_design $top
synthesize -stages $out_dir/stages
write_netlist $out_dir/net.v
