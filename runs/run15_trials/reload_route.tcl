# Diagnostic: a fresh session's detailed route on run 14's routed top, unchanged
read_db /var/cache/glomma-fpr/release14/repo/build/fpr_top/5_route.odb
set_thread_count 6
set n 0
foreach net [[ord::get_db_block] getNets] { if {![$net isSpecial] && [$net getWire] eq "NULL"} { incr n } }
puts "diag: nets without wire $n"
detailed_route -output_drc $::env(D)/drc.rpt -droute_end_iter 1 -verbose 1
puts "diag: markers [drt::detailed_route_num_drvs]"
