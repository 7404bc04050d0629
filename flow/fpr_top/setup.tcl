# DESIGN
set design fpr_top
set clock_port clk_core
set clock_period_ps 1176
set vt_list {LVT SLVT}
set macros {fakeram7_256x32}
set hardened_blocks {fpr_slice}
set inner_macros {fakeregfile_128x64 fakeram_256x64}
set hardened_block_parameters {PUQ_DEPTH}

# SYNTHESIS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set port_buffer_cell {BUFx2_ASAP7_75t_L A Y}
set port_buffers {-outputs}             ;# input registers stand at their pins, within the 530 ps input budget
set logic_input_buffers 1               ;# but inputs that meet logic get a buffer

# FLOORPLAN
set slice_master fpr_slice
set slice_orientations {R0 MY MX R180}
set spine_height_um 68.0                ;# 776 ingress pins take 63% of the west edge's M4 and M6 slots
set channel_width_um 11.9               ;# the specification's 12 less the macro placer's track snap
set core_margin_um 2.16
set rule_master fakeram7_256x32
set rule_pair_orientations {MY R0}
set rule_pair_gap_um 8.0
set rule_offset_um 20.0
set macro_halo_um 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance_um 25

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M3 M5}
set pin_width_um 0.024
set clock_pins {clk_core rst_core_n clk_reg rst_reg_n}

# POWER GRID
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set power_layers {M8 M9}
set supply_pin_layer M9
set power_strap_width_um 2.0             ;# the layers' maximum width
set power_strap_pitch_um 7.2            ;# run 7 dropped 6.7% and 10.1% on 1.6 um straps at 21.6 um
set power_strap_spacing_um 1.6
set macro_strap_pitch_um 1.08

# PLACEMENT
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.62
set place_options {-routability_driven}   ;# the crossbars' detours around congestion cost up to 1.6 ns a net
set scan_enable scan_en
set scan_chains {clk_core {16 17 18 19 20 21 22} clk_reg {23}}
set asynchronous_inputs {rst_core_n rst_reg_n}
set scan_band_um 5.4
set scan_bin_ps 20
set scan_leaf_band_um 20                ;# scan chains go by clock leaf within an arrival bin

# CLOCK TREE AND REPAIR
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter_um 40
set clock_max_wire_um 45                ;# run 10's longest leaf gave 60.6 ps of clock slew at TT
set macro_clock_lead_ps 80             ;# rule table clocks ahead of the registers at SS
set macro_group_um 4                   ;# one leaf buffer for each rule table
set macro_leaf_buffer BUFx12_ASAP7_75t_L
set gate_advance_passes 8              ;# late gated groups move up the tree; run 11 left 13 late after two passes; with the slices off the tree, trial L2 left 19 late gates after four passes (means up to 482.6 ps against 437.8 ps), L3 after eight passes 454.7 ps
# Long clock wires that the advances leave are repaired to the long-leaf bound before the delay chains are
# measured. Run 18's advances put 27 gate and delay-buffer inputs on one level-1 net, up to 113 um from its
# BUFx12, and four gates' CLK pins read 320.6 to 327.4 ps of slew at SS routed (247 ps at the tree stage on
# placement parasitics, 347 ps on the final global routes). Tree trials on run 18's placement
# (runs/run19_trials): the repair (T19a) left the worst gate clock pin at 44.9 ps and the group means at
# 385.1 to 411.0 ps, against 384.6 to 431.0; undoing each advance that ends over 200 ps (T19b) left
# 156.1 ps and 384.5 to 419.4 ps, and is not used.
set gate_advance_slew_ps 0
set gate_advance_wire_um $clock_max_wire_um
set gate_balance_share 0.5             ;# gated branches are delayed up to the median register's arrival
set clock_balance_tolerance_ps 15
set clock_block_tolerance_ps 6
# Slice register target against clk_core's register mean at SS, with the view's insertion delay. Run 13 aimed at -5 and read
# +0.6 to +17.4 ps routed; run 15 aimed at -14 and, through whole-stage rounding, read +20.2 to -8.7 ps routed. Run 15's slices
# read 2.7 to 8.9 ps (mean 5.9) later routed, at the top's measured insertion, than at the tree stage's end with the view's
# insertion, and a trial of the trim on run 15's placement put them 7.0 to 11.4 ps under the top's mean at the stage's end when
# aimed at -14; -8 put them near the mean when routed in run 16. Run 18, whose slices' pins come off the port net while the
# tree is built, aimed at -8 and read -11.1 to -15.4 ps routed at SS (-5.1 to -7.3 ps at FF), 3.1 to 7.4 ps further ahead than
# at the tree stage's end; +5 centres the SS figures.
set clock_block_offset_ps 5
set clock_block_fast_buffer BUFx2_ASAP7_75t_SL  ;# trim: run 15's whole BUFx2 stages (19 to 23 ps) left the slices' registers 23 ps apart at the tree stage's end
set clock_block_trim_tolerance_ps 3     ;# the trial's swaps moved a slice by 3.3 to 4.2 ps each
set port_register_window_ps 25         ;# run 10's earliest port registers were 69 ps before the mean at SS, against 58.8 ps
set port_register_target_ps 5
set port_register_cluster_size 6        ;# a delay chain for each cluster of early port registers on a leaf, its last BUFx2 at their centre
set port_register_cluster_span_um 10    ;# run 20's one chain for a leaf's five early registers, up to 23 um from its last stage, left them 55 to 59 ps late at the tree stage
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_block_driver BUFx12_ASAP7_75t_L  ;# run 12's last BUFx2 gave the slice pins 80 ps of slew at SS, and the slices ran 17 ps later than their views
set test_controls {scan_en test_mode}
set setup_margin_ps 25                   ;# run 7 lost 88 ps from global route to sign-off
# Hold margins of the tree stage and the global route, from the movement of run 17's hold slack at FF
# between the tree stage and the routed top (runs/run18_trials/hold_movement.tcl, on endpoints within 45 ps of
# their margin): register data pins at most 16.5 ps (1% of them beyond 12.7 ps), scan inputs on the
# launching flop's own clock leaf 10.3 ps (6.6 ps), other scan inputs 16.3 ps (8.3 ps). What moves further
# is left to the ECO on the routed top's extraction, which routes its changes in the route stage's session.
set hold_margin_ps 10
set shift_hold_margin_ps 10             ;# scan inputs on one clock leaf
set scan_leaf_hops_at_shift_margin 1
set input_hold_margin_ps 35             ;# sign-off read input ports' hold 30 ps under the margin at global route in run 10
set scan_input_hold_margin_ps 18        ;# scan inputs launched from another clock leaf; run 17 held all 11,840 to 30 ps, 11,893 of its 14,529 hold cells
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40              ;# the tree skew between gated and free branches costs hold buffers
set repair_design_options {-slew_margin 50}   ;# detailed routing took run 12's slews up to 39% over the final global routes, and the second global route takes repaired nets up to 36% over the margin
set max_fanout 32                       ;# run 11's second global route took a 73-load net to 0.434 ns of slew
set global_reroute_all 1                ;# see the route stage: the incremental router's overflow at a slice's edge
set global_route_vt_swap 1              ;# the second global route took 23 ps of setup in run 11
set global_route_repair_design 1        ;# the reordered chains' wires (1.08 ns slew) and the output registers' wires (70.7 fF) in run 7

# ROUTING AND FILL
set route_threads 8
set eco_hold_margin_ps 0                ;# a change at the top costs a detailed-routing pass over the block
set eco_input_hold_margin_ps 10        ;# the flow read the routed top's input hold 9 ps better than sign-off
set eco_setup_margin_ps 0
set eco_max_slew_ps 320                 ;# Liberty's max_transition on the cells' inputs, which sign-off's electrical check reads
set eco_slew_margin_pct 10              ;# room for the ECO's own detailed route; run 18 left a 223 um scan-input wire at 343.4 ps at SS
set eco_slew_buffer BUFx6f_ASAP7_75t_L  ;# as the global route's long-wire buffers
set eco_slew_min_span_um 50             ;# only nets this long are timed for the repair; run 18's pins over the limit were on a 223 um net
set eco_keep_swap_routes 1                ;# a Vt swap keeps the footprint and pins, so its nets keep their routes
set eco_access_rounds 2                 ;# routes after DRT-1231 before every signal wire is routed again
set routing_adjustment 0.15
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
