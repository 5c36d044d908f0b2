# Slice layout settings

# Design
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
set block_lefs {}
set block_views {}

# Floorplan
# Scan, repair, hold buffers and the clock tree add 10% to the cell area of the scan netlist (9,587 um2 at
# floorplan against 10,698 um2 routed, taps aside, with gates of up to 32 flops and the trees behind them).
set utilization 0.54
set cell_growth 1.10
set width_over_height 2.0
set core_margin 1.08
set tap_distance 25
set min_signal_layer M2
set min_clock_layer M4
set max_layer M6

# Macros
# Their pins are on the left edge, so R0 faces west and MY faces east.
set macro_orients {fakeram_256x128 {R0 MY} fakeram7_64x256 {R0 MY} fakeram7_128x64 {R0 MY}}
# Channels between facing staging columns stay over 14 um wide, so that their rows keep taps.
set macro_halo 2.0
set row_halo {2.0 2.0}
set macro_channel 20.0
# Macros that stand back to back keep their M4 supply pins and obstructions apart.
set macro_gap 0.5

# Pins
# Every port is on the south edge, in interface order from west to east, with core_clk at the middle.
set pin_layers {M3 M5}
set pin_sides {* bottom}
set pin_corner_margin 2.0
set pins_west {
  wr_valid wr_kind* wr_last wr_data* wr_beat_credit wr_slot_credit inline_row_credit
  cpl_valid cpl_last cpl_error cpl_row* cpl_wr_slot* cpl_data*
  rd_credit rd_valid rd_addr* rd_len* rd_row* rd_wr_slot*
  core_rst_n cfg_rst_n busy scan_en scan_in*
}
set pins_east {
  ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_out*
  eg_credit eg_valid eg_last eg_keep* eg_user* eg_data*
}

# Power grid
# Straps are given as layer, width, spacing and offset in um.
set rail_layers {M1 M2}
set straps {
  M5 0.12 0.072 0.300
  M6 0.288 0.096 0.513
}
# M5 pairs stand every 2.7 um. At 5.4 um a row that starts beside an SRAM's halo can have its nearest strap over the
# halo, where no rail lies, and two leaf clock buffers at such a row end dropped 0.55%.
set strap_pitches {M5 2.7 M6 5.4}
set macro_straps {M5 0.12 0.072 2.7}
set cut_pitch {}
set supply_pin_layer M6
set supply_pin_piece 5.4

# Scan
# The last chain holds the ring-domain flops. A chain never ends on a synchronizer's first stage.
set chain_limit 500
set chain_clocks {core_clk ring_clk}
set sync_first_stage {*.meta$*}
set gate_enable_buffer BUFx4_ASAP7_75t_R

# Placement
# Before the clock tree and hold buffers, utilization sits up to four points under the routed target.
set place_density 0.60
set utilization_band {0.50 0.545}
set clock_wire_layer M5
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Clock tree and repair
# The tree takes LVT buffers, and the gates at its leaves LVT gates, which save a quarter of the insertion delay.
set tree_clocks {core_clk ring_clk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Gates are sized until their edge at SS, as placement estimates it, is under this. Routed, the widest gates read up
# to 1.3 times that at TT, against the 60 ps limit there, and a gate still slower at its largest size gets a tree.
set clock_gate_slew 50
set clock_max_skew 30
# Hold is repaired to 15 ps over the limit, because extracted wires and the flat timing of the top read a few ps worse.
set hold_margin 15
set hold_setup_margin 0
set port_hold_margin {}

# Routing and fill
set route_adjustment 0.25
# Drivers whose load sees more than this, 90% of the kit's 320 ps, take the next drive strength at global route.
set drive_slew_limit 288
# Ports whose case analysis is lifted while slews are checked
set slew_case_ports {}
# Fill takes each threshold's own cells, because a gap may only take the implant of the cells beside it.
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
