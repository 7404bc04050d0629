# Worst table read-cycle path of the routed slice at SS: macro read data through the bank select and both
# ways' compares into the compare registers. Run from the project root:
#   openroad -exit scripts/read_cycle_path.tcl > report
source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name fpr_slice
source flow/fpr_slice/setup.tcl
set out_dir build/fpr_slice
set ::env(SDC_FILES) constraints/fpr_slice.func.sdc

load_stage 6_final {SS}
read_spef $out_dir/6_final.spef

set sources [get_pins -quiet -hierarchical {u_table*u_macro/rdata_out*}]
set targets [get_pins -quiet -hierarchical {compare_*/D}]
if {[llength $sources] == 0 || [llength $targets] == 0} {
  puts "read_cycle_path: no macro read data ([llength $sources]) or compare registers ([llength $targets])"
  exit 1
}
puts "read-cycle paths: [llength $sources] macro read-data pins, [llength $targets] compare register inputs"
report_checks -through $sources -to $targets -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1
