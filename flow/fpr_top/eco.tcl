# POST-ROUTE TIMING
# Worst setup and hold over both corners on the extracted layout
set report [open $out_dir/reports/6_final_extracted.txt w]
puts $report [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "hold_wns_ps  %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $report [format "hold_tns_ps  %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/6_final_electrical.txt
