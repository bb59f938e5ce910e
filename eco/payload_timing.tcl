set ::clock_tree_built 1
set stage_input $::env(CHECK_DB)
source flow/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# the worst path of each port group, setup at ss and hold at ff, on extracted wires
set groups {
  "payload outputs" {-to {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}}
  "m_axis_tready" {-from m_axis_tready}
  "sample inputs" {-from smp_*}
  "apb inputs" {-from apb_*}
  "apb outputs" {-to {apb_prdata[*] apb_pready apb_pslverr irq}}
}
set report $::env(CHECK_REPORT)
set file [open $report w]
puts $file "database $::env(CHECK_DB), constraints $::env(SDC)"
close $file
dict for {group ports} $groups {
  foreach {scene delay} {ss max ff min} {
    set file [open $report a]
    puts $file "$group, $delay at $scene"
    close $file
    report_checks -scenes $scene -path_delay $delay [lindex $ports 0] [get_ports [lindex $ports 1]] -format end -group_path_count 1 >> $report
  }
}
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
