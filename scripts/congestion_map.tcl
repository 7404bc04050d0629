read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dump [open $::env(CONGESTION_DUMP) w]

# GRID
set die [$block getDieArea]
puts $dump "design [$block getName]"
puts $dump "dbu [$block getDbUnitsPerMicron]"
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $dump "routing [$block getMinRoutingLayer] [$block getMaxRoutingLayer]"
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  puts $dump "gcells x [$grid getGridX]"
  puts $dump "gcells y [$grid getGridY]"
}

# LAYERS AND TRACKS
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  puts $dump "layer $name [$layer getRoutingLevel] [$layer getDirection] [$layer getWidth]"
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    continue
  }
  for {set index 0} {$index < [$tracks getNumGridPatternsX]} {incr index} {
    puts $dump "tracks $name x [$tracks getGridPatternX $index]"
  }
  for {set index 0} {$index < [$tracks getNumGridPatternsY]} {incr index} {
    puts $dump "tracks $name y [$tracks getGridPatternY $index]"
  }
}

# MACROS AND BLOCKS
# Obstructions and pin shapes are written in master coordinates with each instance's orientation and origin
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set placement "[$inst getOrient] [$inst getOrigin]"
  puts $dump "instance [$inst getName] [$master getName] $placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master getName] in $masters} {
    continue
  }
  lappend masters [$master getName]
  puts $dump "master [$master getName] [$master getWidth] [$master getHeight]"
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    if {![$shape isVia]} {
      set layer [[$shape getTechLayer] getName]
      puts $dump "shape [$master getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}

# SUPPLY WIRING AND ROUTING BLOCKAGES
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        puts $dump "blocked [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $dump "blocked [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# GUIDES
set index 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $dump "guide $index [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  incr index
}
puts $dump "end"
close $dump
