# OUTLINE
# Four slices in a 2x2 around the spine, which runs from the west edge to the east edge between
# the south and north pairs. The west and east pairs stand a channel apart.
set slices [instances_of_master $slice_master]
set slice_width [micron [[[ord::get_db] findMaster $slice_master] getWidth]]
set slice_height [micron [[[ord::get_db] findMaster $slice_master] getHeight]]
set site_width 0.054
set row_height 0.270

# place_macro moves a mirrored slice by up to a track to put its pins on the top's tracks, so the
# channel is set a little short of its limit and the core a little wide
set east_x [expr {floor(($core_margin_um + $slice_width + $channel_width_um) / $site_width) * $site_width}]
set spine_bottom [expr {$core_margin_um + $slice_height}]
set north_y [snap_up [expr {$spine_bottom + $spine_height_um}] [expr {2 * $row_height}]]
set spine_top $north_y
set die_width [snap_up [expr {$east_x + $slice_width + $core_margin_um + $site_width}] $site_width]
set die_height [snap_up [expr {$north_y + $slice_height + $core_margin_um}] [expr {2 * $row_height}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um [expr {$die_width - $core_margin_um}] \
    [expr {$die_height - $core_margin_um}]]
source [kit_dir]/openRoad/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, spine %.2f um, channel %.2f um" $die_width $die_height \
  [expr {$spine_top - $spine_bottom}] [expr {$east_x - $core_margin_um - $slice_width}]]

# SLICES
# South-west, south-east, north-west and north-east in instance order, each with its spine edge
# and inner corner towards the centre
set corners [list [list $core_margin_um $core_margin_um] [list $east_x $core_margin_um] \
  [list $core_margin_um $north_y] [list $east_x $north_y]]
foreach slice $slices corner $corners orientation $slice_orientations {
  place_macro -macro_name [$slice getName] -location $corner -orientation $orientation
}

# RULE TABLES
# At the spine's west end, past the ingress registers, in facing pairs around their read logic
set rule_tables [instances_of_master $rule_master]
set rule_width [micron [[[ord::get_db] findMaster $rule_master] getWidth]]
set rule_height [micron [[[ord::get_db] findMaster $rule_master] getHeight]]
set rule_y [expr {floor(($spine_bottom + $spine_top - $rule_height) / 2 / 0.048) * 0.048}]
set x [snap_up [expr {$core_margin_um + $rule_offset_um}] $site_width]
foreach {west east} $rule_tables {
  place_macro -macro_name [$west getName] -location [list $x $rule_y] -orientation [lindex $rule_pair_orientations 0]
  set x [snap_up [expr {$x + $rule_width + $rule_pair_gap_um}] $site_width]
  place_macro -macro_name [$east getName] -location [list $x $rule_y] -orientation [lindex $rule_pair_orientations 1]
  set x [snap_up [expr {$x + $rule_width + $rule_pair_gap_um}] $site_width]
}

# TAPS
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# POWER GRID
# Power alone on M8 and M9. M8 crosses the slices' M7 supply pins, and the spine's M7 straps, which
# share M7 with signals, join its M6 straps to M8.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer [lindex $rail_layers 0] -width 0.018 -followpins
add_pdn_stripe -grid core -layer [lindex $rail_layers 1] -width 0.018 -followpins
add_pdn_stripe -grid core -layer [lindex $strap_layers 0] -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer [lindex $strap_layers 1] -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 1.6
foreach layer $power_layers {
  add_pdn_stripe -grid core -layer $layer -width $power_strap_width_um -spacing $power_strap_spacing_um \
    -pitch $power_strap_pitch_um -offset 2.0
}
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] [lindex $strap_layers 0]]
add_pdn_connect -grid core -layers $strap_layers
# Default cut pitches break the deck's via spacing from V6 up
add_pdn_connect -grid core -layers [list [lindex $strap_layers 1] M7] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list M7 [lindex $power_layers 0]] -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers $power_layers -cut_pitch {0.114 0.114}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid slices -layers [list M7 [lindex $power_layers 0]] -cut_pitch {0.078 0.078}
# The rule tables draw their current through M4 rails at the spine's west end, where run 7 dropped most,
# so the M5 straps over them are five times as dense as the core's
define_pdn_grid -name rule_tables -voltage_domains CORE -macro -cells $rule_master -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid rule_tables -layer [lindex $strap_layers 0] -width 0.12 -spacing 0.072 \
  -pitch $macro_strap_pitch_um -offset 0.3
add_pdn_connect -grid rule_tables -layers [list M4 [lindex $strap_layers 0]]
add_pdn_connect -grid rule_tables -layers $strap_layers
pdngen

# PINS
# Ingress on the west end of the spine and egress on the east end. Clocks and resets at the
# centre of the south channel, the register port and test pins beside them in that channel.
set channel_west [expr {$core_margin_um + $slice_width}]
set channel_east $east_x
set channel_centre [expr {($channel_west + $channel_east) / 2}]
set fixed_pins {}
set pitch 0.864
set position [expr {$channel_centre - 1.5 * $pitch}]
foreach pin $clock_pins {
  lappend fixed_pins $pin bottom $position
  set position [expr {$position + $pitch}]
}
set pin_groups [list \
  [list ing* left $spine_bottom $spine_top] \
  [list egr* right $spine_bottom $spine_top] \
  [list * bottom [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}]]]
save_pin_plan $fixed_pins $pin_groups
place_block_pins $fixed_pins $pin_groups
