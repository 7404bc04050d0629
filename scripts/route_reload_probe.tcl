# Probe of a routed database read back in a new session, as the ECO stage reads it. It reports no pass or
# fail: it gives the figures that runs/run15.rst quotes for top run 14.
#
#   PROBE_DB=build/fpr_top/5_route.odb PROBE_OUT=/tmp/probe PROBE_MODE=check openroad -no_init -exit scripts/route_reload_probe.tcl
#
# PROBE_MODE
#   check  the router's own rule check over the whole die (drt::check_drc), summed by rule and layer
#   access pin access computed again (pin_access), and the signal pins left without a preferred access point
#   route  one detailed-routing pass of the unchanged database, as the ECO's first pass runs it
# PROBE_THREADS (default 6) pins the thread count.
foreach name {PROBE_DB PROBE_OUT PROBE_MODE} {
  if {![info exists ::env($name)]} {
    error "route_reload_probe: $name is not set"
  }
}
set mode $::env(PROBE_MODE)
if {$mode ni {check access route}} {
  error "route_reload_probe: PROBE_MODE $mode is none of check, access, route"
}
file mkdir $::env(PROBE_OUT)
read_db $::env(PROBE_DB)
set_thread_count [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 6}]
set block [ord::get_db_block]

if {$mode eq "check"} {
  set report $::env(PROBE_OUT)/check_drc.rpt
  drt::check_drc -output_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set counts {}
  set single 0
  set total 0
  foreach {match kind sources layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
    dict incr counts "$kind on $layer"
    incr total
    if {[llength $sources] == 1} {
      incr single
    }
  }
  if {$total != [regexp -all {violation type:} $text]} {
    error "route_reload_probe: [regexp -all {violation type:} $text] markers in $report, $total parsed"
  }
  puts "probe: $total markers, $single with one net as their only source"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts "probe:   $count $key"
  }
} elseif {$mode eq "access"} {
  pin_access
  set missing 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        incr missing
        puts "probe: no access point [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "probe: $missing signal pins without a preferred access point"
} else {
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  puts "probe: $unwired signal nets of two or more pins without wires"
  detailed_route -output_drc $::env(PROBE_OUT)/route_drc.rpt -droute_end_iter 1 -verbose 1
  puts "probe: [drt::detailed_route_num_drvs] markers after one pass"
}
