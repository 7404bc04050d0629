# Settings appended to flow/fpr_slice/setup.tcl for trial 20a, which ran flow/stages/eco.tcl alone on run 20's
# routed slice (build/fpr_slice/5_route.odb and 5_route.spef of that run)
set route_threads 4
set eco_max_slew_ps 320
set eco_slew_margin_pct 10
set eco_slew_buffer BUFx6f_ASAP7_75t_L
set eco_slew_min_span_um 20
