proc edge_length_um {edge} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {top bottom}} {
    return [micron [$die dx]]
  }
  return [micron [$die dy]]
}

# Point on the die edge at a share of its length, counted from the west or south end
proc edge_point {edge share} {
  set die [[ord::get_db_block] getDieArea]
  set along [expr {$share * [edge_length_um $edge]}]
  switch $edge {
    top    { return [list [expr {[micron [$die xMin]] + $along}] [micron [$die yMax]]] }
    bottom { return [list [expr {[micron [$die xMin]] + $along}] [micron [$die yMin]]] }
    left   { return [list [micron [$die xMin]] [expr {[micron [$die yMin]] + $along}]] }
    right  { return [list [micron [$die xMax]] [expr {[micron [$die yMin]] + $along}]] }
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Fixed pins first, then each group's region (um along the edge from its west or south end); the
# first group that names a port takes it
proc place_block_pins {fixed_pins pin_groups} {
  global pin_layers_horizontal pin_layers_vertical pin_width_um
  set die [[ord::get_db_block] getDieArea]
  set taken {}
  foreach {name edge position} $fixed_pins {
    set layer [lindex [expr {$edge in {top bottom} ? $pin_layers_vertical : $pin_layers_horizontal}] end]
    set depth [expr {4 * $pin_width_um}]
    set size [expr {$edge in {top bottom} ? [list $pin_width_um $depth] : [list $depth $pin_width_um]}]
    set location [edge_point $edge [expr {$position / [edge_length_um $edge]}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend taken $name
  }
  foreach group $pin_groups {
    lassign $group pattern edge start end
    set names {}
    foreach name [port_names $pattern] {
      if {$name ni $taken} {
        lappend names $name
        lappend taken $name
      }
    }
    if {[llength $names] == 0} {
      error "pin group $pattern names no port"
    }
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $start]-[format %.3f $end]
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 \
    -min_distance_in_tracks -corner_avoidance 1
}

# The floorplan keeps its pin plan in the database, so that placement can place the pins again
proc save_pin_plan {fixed_pins pin_groups} {
  set block [ord::get_db_block]
  odb::dbStringProperty_create $block fixed_pins $fixed_pins
  odb::dbStringProperty_create $block pin_groups $pin_groups
}

proc place_planned_pins {} {
  set block [ord::get_db_block]
  place_block_pins [[odb::dbStringProperty_find $block fixed_pins] getValue] \
    [[odb::dbStringProperty_find $block pin_groups] getValue]
}
