# Trial script as it was run for top tree attempt 3 (runs/run18_trials/README.rst, trials L0 to L3): the
# tree stage's load and the tree file named by TREE_FILE, then the registers' mean arrival at SS, the gated
# copies' means and the clock cells, on placement parasitics; OUT_DB takes the database. Run from the
# repository's root with BLOCK=fpr_top and the top's functional SDC in SDC_FILES.
source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set_thread_count 4
load_stage 3_place {SS FF}
estimate_parasitics -placement
source $::env(TREE_FILE)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts [format "tree only: all registers %.1f ps at SS" [mean_register_arrival_ps]]
set groups [gated_groups $clock_port]
set means [lmap group $groups {lindex $group 1}]
puts [format "tree only: %d gated copies, means %.1f to %.1f ps" [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
set n 0; set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set m [$inst getMaster]
  if {[string match BUF* [$m getName]] || [string match ICG* [$m getName]]} {
    set net [[$inst findITerm [expr {[string match ICG* [$m getName]] ? "GCLK" : "Y"}]] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr n; set area [expr {$area + [$m getWidth]*[$m getHeight]/1e6}] }
  }
}
puts [format "tree only: %d clock buffers and gates, %.1f um2" $n $area]
report_clock_skew
write_db $::env(OUT_DB)
