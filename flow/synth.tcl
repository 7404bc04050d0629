yosys -import

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
set out_dir build/$block

# LIBRARIES
set cell_libraries [kit_liberty SS $vt_list]
foreach library $cell_libraries {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $library
}
foreach macro [concat $macros $inner_macros] {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell [macro_liberty $macro]
}

# ELABORATION
set slang_args [list --threads 4 --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module $hardened_blocks {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
foreach module $hardened_blocks {
  blackbox $module
}
hierarchy -check -top $design

# The hardened blocks are built at their defaults, and the netlist reader of the later stages takes
# no parameters on their instances
foreach module $hardened_blocks {
  foreach parameter $hardened_block_parameters {
    setparam -unset $parameter t:$module
  }
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt_clean -purge

# CLOCK GATES
# Inferred gates get SE tied low here. The scan step moves every such SE onto scan_en.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
opt_clean

# FLOP MAPPING
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [kit_sequential_liberty SS [lindex $vt_list 0]] {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach library $cell_libraries {
  lappend liberty_args -liberty $library
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps
splitnets
opt_clean -purge

# TIE CELLS AND PORT BUFFERS
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$port_buffer_cell
opt_clean -purge

# REPORTS
tee -q -o $out_dir/synth_check.txt check -mapped
set stat_args $liberty_args
foreach macro $macros {
  lappend stat_args -liberty [macro_liberty $macro]
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
