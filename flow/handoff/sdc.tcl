source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)

# The routed parasitics go in first, so that every port budget counts from the register that sign-off
# takes as the mean clock arrival. That register is then named in the written file.
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_kit_liberty {SS}
read_spef $out_dir/6_final.spef
read_sdc constraints/$design.$mode.sdc
write_sdc -no_timestamp -digits 4 $handoff_dir/$design.$mode.sdc.written

set channel [open $handoff_dir/$design.$mode.sdc.written]
set text [read $channel]
close $channel
set channel [open $handoff_dir/$design.$mode.sdc.tmp w]
puts $channel "# Written by flow/handoff/sdc.tcl from constraints/$design.$mode.sdc, which gives the reason for every exception"
puts -nonewline $channel $text
close $channel
file rename -force $handoff_dir/$design.$mode.sdc.tmp $handoff_dir/$design.$mode.sdc
file delete $handoff_dir/$design.$mode.sdc.written
