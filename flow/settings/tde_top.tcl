# Top layout settings

# Design
set macro_masters {fakeram_256x64}
set block_lefs {build/flow_tde_slice/views/tde_slice.lef}
set block_views {build/flow_tde_slice/views/tde_slice}

# Floorplan
# The outline follows from the slices: two above and two below the spine, a plain channel between west and east.
set core_margin 1.08
set slice_margin 4.05
set spine_height 60.0
set slice_channel 10.8
set channel_limit 12.0
set tap_distance 25
set min_signal_layer M2
set min_clock_layer M4
set max_layer M7

# Macros
# The tag-context macros stand in the spine east of the pin field, pins toward the tag allocator and router.
set macro_orients {tde_slice {R0 MX} fakeram_256x64 {R0 MY}}
# Rows stop 5.4 um beside a slice, so that the channel and the side margins stay plain.
set macro_halo 2.0
set row_halo {5.4 2.0}
set pin_field_width 30.0
set macro_channel 15.0
set slice_gate_pattern {*slice_clock_control*u_gate*}

# Pins
# Host reads, completions and work requests enter on the west edge and egress leaves on the east, both within the
# spine. Ring, scan, the ring clock and its reset use the south edge around the channel.
set pin_layers {M3 M4 M5 M6 M7}
set pin_sides {
  work_* left read_* left cpl_* left core_clk left core_rst_n left
  egress_* right
  * bottom
}
set pins_west {core_clk core_rst_n work_* cpl_* read_*}
set pins_east {egress_*}
set pins_south {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_en scan_in* scan_out*}
set side_layers {left {M4 M6} right {M4 M6} bottom {M3 M5 M7}}
set south_pin_span 80.0

# Power grid
# Straps are given as layer, width, spacing and offset in um. Neither M8 nor M9 carries a signal.
# M9 straps run in VDD and VSS pairs every 10 um, so that a bump of either net can sit on any column of the bump grid.
# M7 to M9 have 0.4 ohm a square and M8 and M9 straps at most 2 um, so the upper straps are dense: with one 1.6 um
# strap of each net every 25 um on M8 and every 50 um on M9, the drop from the bumps alone was 6.5% on average.
# With M8 pairs every 12.5 um, VDD still dropped 2.1% at the tag-context SRAMs, most of it along M9; pairs every
# 6.25 um brought both nets under 1.1%. M7 takes at most 0.64 um a wire, so its straps are 0.544 um every 5.4 um.
set rail_layers {M1 M2}
set straps {
  M5 0.12 0.072 0.300
  M6 0.288 0.096 0.513
  M7 0.544 2.156 2.0
  M8 2.0 1.125 1.0
  M9 2.0 3.0 2.5
}
set strap_pitches {M5 5.4 M6 5.4 M7 5.4 M8 6.25 M9 10.0}
set cut_pitch {M7 0.078 M9 0.114}
set supply_pin_layer M9
set block_supply_layer M6

# Bumps
# They stand on a 50 um grid over the die, VDD and VSS in turn along every row and column. Each 16 um pad lands on
# every top strap of its own net beneath it. The columns stand midway between a VSS and a VDD strap, so that a pad of
# either net covers two straps of its own.
set bump_pitch 50.0
set bump_offset {26.08 25.0}
set bump_width 16.0

# Scan
# The top's own chains take the ports after the slices' chains; the last one holds the ring-domain flops.
set chain_limit 500
set chain_clocks {core_clk ring_clk}
set sync_first_stage {*.meta$*}
set gate_enable_buffer BUFx4_ASAP7_75t_R

# Placement
set place_density 0.50
set clock_wire_layer M5
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Clock tree and repair
# The tree takes LVT buffers, and the gates at its leaves LVT gates, which save a quarter of the insertion delay.
# A BUFx16f at the root drives the trunk from the west pin toward the slices' gates.
set tree_clocks {core_clk ring_clk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Gates are sized until their edge at SS, as placement estimates it, is under this. Routed, the widest gates read up
# to 1.3 times that at TT, against the 60 ps limit there, and a gate still slower at its largest size gets a tree.
set clock_gate_slew 50
set clock_max_skew 30
# Hold is repaired to 15 ps over the limit, because extracted wires read a few ps worse than the estimates.
set hold_margin 15
set hold_setup_margin 10
# Inputs whose hold is repaired to this many ps more, as clock, margin and port patterns
# At FF the slices' registers arrive about 17 ps before the top's, so flat timing counts the core_clk inputs from an
# earlier register than this level does. That holds for the scan inputs of the top's own core-domain chains too,
# ports 144 to 174: the slices' 4 x 36 chains come first, and the last chain is the ring domain's.
set core_scan_inputs {}
for {set index 144} {$index <= 174} {incr index} {
  lappend core_scan_inputs "scan_in\[$index\]"
}
set port_hold_margin [list \
  core_clk 30 [list work_* cpl_* read_ready egress_tready core_rst_n {*}$core_scan_inputs] \
  ring_clk 15 {ring_in_* ring_rst_n} \
]

# Routing and fill
set route_adjustment 0.25
# Drivers whose load sees more than this, 90% of the kit's 320 ps, take the next drive strength at global route.
set drive_slew_limit 288
# Ports whose case analysis is lifted while slews are checked. The scan enable is constant in both modes, so its
# buffer tree showed no slew there, and a BUFx2 on it drove 15 pins at 341 ps.
set slew_case_ports {scan_en}
# Fill takes each threshold's own cells, because a gap may only take the implant of the cells beside it.
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
