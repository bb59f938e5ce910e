set ::clock_tree_built 1
set stage_input $::env(HOLD_DB)
source flow/setup.tcl
set_propagated_clock [all_clocks]

# parasitics as the flow estimates them at repair, or a SPEF
if {$::env(HOLD_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner ff $::env(HOLD_PARASITICS)
}
report_checks -scenes ff -path_delay min -group_path_count 3000 -endpoint_path_count 1 \
  -format end -digits 3 > $::env(HOLD_REPORT)
