# POST-ROUTE REPAIR
# One round on the extracted layout: repair, legalize, and route again only what moved
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps
unset_case_analysis [get_ports $test_controls]
repair_timing -hold -hold_margin $hold_margin_ps
set_case_analysis 0 [get_ports $test_controls]
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/6_final_drc.rpt \
  -droute_end_iter 64 -verbose 1
