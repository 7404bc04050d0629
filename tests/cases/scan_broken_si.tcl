proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [next_scan_flop [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# BREAK CHAIN 2 AT ITS 600TH FLOP
# The walk passes the buffers that placement and hold repair put on the scan path
set net [[[ord::get_db_block] findBTerm "scan_in\[2\]"] getNet]
for {set position 1} {$position <= 600} {incr position} {
  set flop [next_scan_flop $net]
  set net [[$flop findITerm QN] getNet]
}
puts "scan case: SI of [$flop getName] disconnected"
[$flop findITerm SI] disconnect
