# DESIGN
set design fpr_slice
set clock_port clk_core
set clock_period_ps 1176
set vt_list {LVT SLVT}
set macros {fakeregfile_128x64 fakeram_256x64}
set hardened_blocks {}
set inner_macros {}
set hardened_block_parameters {}

# SYNTHESIS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set port_buffer_cell {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set utilization_target 0.515               ;# the middle of the specification's 51% to 52% window
# Routed cells with taps, and macros, in um2: run 18's routed slice (6,643.6 um2 at 51.84% of its core)
# with the recent-way bits, whose 256 flops, read mux and write decode add 207.5 um2 to the synthesized
# slice, taken with 10% for their hold and tree cells
set routed_area_um2 6872
set table_master fakeregfile_128x64
set park_master fakeram_256x64
set table_pair_gap_um 8.0                ;# bank select, compare and hold buffers of one half
set park_gap_um 8.0
set table_pair_orientations {MY R0}
set park_orientation R0
set macro_halo_um 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance_um 25

# PINS
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}
set pin_width_um 0.024
set clock_pin_offset_um 1.0
set port_region_start 0.58              ;# share of the spine edge west of the ports

# POWER GRID
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set supply_pin_layer M7
set supply_pin_width_um 0.544
set supply_pin_pitch_um 5.4
set supply_pin_piece_um 10.0            ;# pin pieces in the abstract, for the top's IR analysis
set macro_strap_pitch_um 1.08
set core_strap_pitch_um 2.7            ;# M5 straps of the core grid; every gap between table macros takes two or more

# PLACEMENT
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set place_density 0.62
set scan_enable scan_en
set scan_chains {clk_core {0 1 2 3}}
set asynchronous_inputs {}
set scan_band_um 5.4
set scan_bin_ps 20
set scan_leaf_band_um 20                ;# scan chains go by clock leaf within an arrival bin

# CLOCK TREE AND REPAIR
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter_um 40
set root_gate u_root_gate.u_cell
set root_gate_master ICGx8DC_ASAP7_75t_L ;# driven from the port, it drives the whole tree's root: at the tree stage ICGx4 left the registers at 308.6 ps, ICGx8DC at 298.3 ps
set clock_gate_enable_buffer BUFx4_ASAP7_75t_L  ;# drives the test enable of one gate's copies
set clock_gate_master ICGx5_ASAP7_75t_L  ;# each gate drives up to 20 registers: ICGx3 gave 60.2 ps of clock slew at TT at the tree stage, ICGx5 40.9 ps
set macro_clock_lead_ps 80             ;# table clocks ahead of the registers at SS
set macro_group_um 4                   ;# one leaf buffer for each macro, since a clock pin loads 25 fF
set macro_leaf_buffer BUFx12_ASAP7_75t_L
set gate_balance_share 0.5             ;# gated branches are delayed up to the median register's arrival
set clock_balance_tolerance_ps 15
set clock_delay_buffer BUFx2_ASAP7_75t_L
set test_controls {scan_en test_mode}
set setup_margin_ps 10
set hold_margin_ps 16                   ;# a flat run reads hold inside the block 4 to 6 ps worse than alone
set shift_hold_margin_ps 10             ;# 3,352 of 5,532 hold cells at 16 ps ended on SI pins
set hold_buffer_percent 40              ;# the tree skew between gated and free branches costs hold buffers
set tree_max_slew_ps 320                ;# Liberty's max_transition on the cells' inputs, which sign-off's electrical check reads
set tree_slew_margin_pct 15             ;# on the clock gates' enable nets once the copies stand; run 20's worst read 316.8 ps here and 329.7 ps routed
set tree_slew_buffer BUFx6f_ASAP7_75t_L

# ROUTING AND FILL
set route_threads 8
set eco_hold_margin_ps 5
set eco_setup_margin_ps 0
set eco_access_rounds 2                 ;# routes after DRT-1231 before every signal wire is routed again
set eco_max_slew_ps 320                 ;# as tree_max_slew_ps
set eco_slew_margin_pct 10              ;# room for the ECO's own detailed route
set eco_slew_buffer BUFx6f_ASAP7_75t_L
set eco_slew_min_span_um 20             ;# only nets this long are timed for the repair
set routing_adjustment 0.25
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
