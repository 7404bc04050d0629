# Which pins have no access point when pin access is computed on run 14's routed top
read_db /var/cache/glomma-fpr/release14/repo/build/fpr_top/5_route.odb
set_thread_count 6
set block [ord::get_db_block]
set before 0
foreach inst [$block getInsts] { foreach it [$inst getITerms] { if {[llength [$it getPrefAccessPoints]] == 0} { incr before } } }
puts "pa: iterms without preferred access point before: $before"
pin_access -verbose 1
set miss {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$it getPrefAccessPoints]] == 0} { lappend miss "[$inst getName]/[[$it getMTerm] getName] [[$inst getMaster] getName] [$net getName]" }
  }
}
puts "pa: signal iterms without preferred access point after pin_access: [llength $miss]"
foreach m [lrange $miss 0 60] { puts "pa: $m" }
