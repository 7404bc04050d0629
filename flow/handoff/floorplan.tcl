source flow/lib/kit.tcl
source flow/lib/util.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out_dir build/$block_name
set handoff_dir $::env(HANDOFF_DIR)

read_db $out_dir/6_final.odb
set block [ord::get_db_block]

# PIN TABLE
# One row for each pin shape, with the edge that it touches or "area" for a supply strap
set die [$block getDieArea]
set channel [open $handoff_dir/$design.pins.csv.tmp w]
puts $channel "pin,direction,use,side,layer,x_um,y_um,width_um,height_um"
foreach bterm [lsort -dictionary -command compare_instance_names [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        set side area
      }
      puts $channel [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        [string tolower [$bterm getSigType]] $side [[$box getTechLayer] getName] \
        [micron [expr {([$box xMin] + [$box xMax]) / 2.0}]] [micron [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [micron [$box getDX]] [micron [$box getDY]]]
    }
  }
}
close $channel
file rename -force $handoff_dir/$design.pins.csv.tmp $handoff_dir/$design.pins.csv

# FLOORPLAN
# The placed cells and the signal wiring are taken out. What stays is the outline, rows and tracks,
# the hardened slices and macros, the pins and the power grid.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $handoff_dir/$design.floorplan.def.tmp
file rename -force $handoff_dir/$design.floorplan.def.tmp $handoff_dir/$design.floorplan.def
