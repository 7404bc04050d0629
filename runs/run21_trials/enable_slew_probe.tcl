# Clock gates' enable slew at SS on a slice tree-stage database, with placement parasitics: the loads of
# net _17200_ (run 20's worst enable) and the 16 slowest ENA pins. Run from a folder that holds flow/ and
# build/fpr_slice/4_cts.odb:
#   SDC_FILES=constraints/fpr_slice.func.sdc openroad -no_init -no_splash -exit enable_slew_probe.tcl
source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name fpr_slice
source flow/fpr_slice/setup.tcl
set out_dir build/fpr_slice
load_stage 4_cts {SS}
estimate_parasitics -placement
set block [ord::get_db_block]
set net [$block findNet _17200_]
foreach it [$net getITerms] {
  set p "[[$it getInst] getName]/[[$it getMTerm] getName]"
  puts "$p [[$it getInst] getMaster] [get_property [sta::find_pin $p] slew_max]"
}
report_check_types -max_slew -max_capacitance -violators
# every ENA net of a clock gate: worst load slew
set worst {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set p "[$inst getName]/ENA"
  set s [get_property [sta::find_pin $p] slew_max]
  lappend worst [list $s $p]
}
puts [lrange [lsort -real -decreasing -index 0 $worst] 0 15]
