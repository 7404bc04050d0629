# Mean clk_core sink arrival on run 16's routed top at SS, with and without the derates of the environment
source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name fpr_top
source flow/fpr_top/setup.tcl
set out_dir build/fpr_top
set ::env(SDC_FILES) constraints/fpr_top.func.sdc
load_stage 6_final {SS}
read_spef $out_dir/6_final.spef
proc sink_mean {} {
  set total 0.0; set n 0; set mx 0.0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set a [get_property $pin arrival_max_rise]
    if {$a eq "" || abs($a) > 1e9} continue
    set total [expr {$total + $a}]; incr n
    if {$a > $mx} { set mx $a }
  }
  return [format "%d sinks mean %.4f max %.4f" $n [expr {$total/$n}] $mx]
}
puts "DERATED [sink_mean]"
unset_timing_derate
puts "UNDERATED [sink_mean]"
