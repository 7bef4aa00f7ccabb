# SYNTHESIS
set clock_period_ps 8510
set synth_blackboxes {hist_channel}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
# The core is inset by ten sites east and west, by one row south and by at least 4.7 um north,
# on the site and row grid.
set die_width 5460
set die_height 2184
set die_area [list 0 0 $die_width $die_height]
set core_sites [expr {int(($die_width - 9.6) / 0.48 + 1e-6)}]
set core_rows [expr {int(($die_height - 3.78 - 4.7) / 3.78 + 1e-6)}]
set core_area [list 4.8 3.78 [format %.2f [expr {4.8 + $core_sites * 0.48}]] [format %.2f [expr {3.78 + $core_rows * 3.78}]]]
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# CONSTRAINT CHECKS
# The flow's constraints cut the scan inputs' paths at the functional period, and the
# partitions' scan inputs and the scan data pin of each top chain's first flop are reached by
# those paths alone. Sign-off times them in shift.
set unconstrained_allowed {u_channel?/scan_in?[01]? */SCD}

# MACROS
# The partitions stand in channel order at y = 30 um, 40 um apart, with a 120 um central
# channel between channels 1 and 2. The track SRAMs stand against the north core edge in a
# west and an east pair, pins facing south, and the centre between the pairs is left to the
# host link and the filter.
set macro_halo 4.0
set block_grid_x 0.48
set block_grid_y 0.42
set track_width 784.48
set track_height 191.34
set track_gap 40
set track_centre [expr {[lindex $core_area 2] - [lindex $core_area 0] - 4 * $track_width - 2 * $track_gap}]
set macro_groups [list \
  [list hist_channel row 30 30 {R0 R0 R0 R0} {40 120 40}] \
  [list RM_IHPSG13_1P_* row [lindex $core_area 0] [expr {[lindex $core_area 3] - $track_height}] \
    {R0 R0 R0 R0} [list $track_gap $track_centre $track_gap]]]

# PINS
# Each channel's front-end pins stand right below the partition's own pins. Shot, azimuth,
# clock and reset enter in the central channel, the host link at the north centre, and the
# scan ports on the west and east edges in the band above the partitions.
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_length 1.0
set pin_pitch_x 0.48
set pin_pitch_y 0.42
set track_south [expr {[lindex $core_area 3] - $track_height}]
set pin_groups [list \
  {south align {fe_ts fe_ts_valid fe_win_en}} \
  [list south spread {fe_azimuth fe_shot clk rst_n} [expr {$die_width / 2 - 45}] [expr {$die_width / 2 + 45}]] \
  [list north spread {host_rx_* host_clk host_rst_n host_tx_*} [expr {$die_width / 2 - 300}] [expr {$die_width / 2 + 300}]] \
  [list west spread {scan_en test_mode scan_in} [expr {$track_south - 380}] [expr {$track_south - 200}]] \
  [list east spread {scan_out} [expr {$track_south - 380}] [expr {$track_south - 200}]]]

# SCAN
set scan_enable_port scan_en
set scan_flop_pattern {sg13g2_(dfrbpq?_\d)}
set scan_twin_prefix sg13g2_s
# Chains 0 to 7 run through the partitions. The clk flops are split at the median y into
# chains 8 and 9, and chain 10 takes the host_clk flops, each from the west pins to the east.
set scan_chains {
  {scan_in[8] scan_out[8] clk}
  {scan_in[9] scan_out[9] clk}
  {scan_in[10] scan_out[10] host_clk}
}
set scan_split_axis y
set scan_strip_width 120
set scan_first_stage_pattern {*.stage1*}

# POWER GRID
# Supply bumps stand on a 250 um grid in rows that alternate VDD and VSS, from 125 um. Each row
# has one TopMetal2 strap of its net under it, so each net's straps repeat every 500 um.
set supply_pin_layers {}
set rail_width 0.44
set top1_width 2.2
set top1_pitch 75.6
set top1_offset 13.6
set top1_spacing 2.0
set bump_pitch 250.0
set bump_first_row 125.0
set top2_width 20.0
set sram_pattern RM_IHPSG13_*
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0
set sram_strap_spacing 2.0

# PLACEMENT
# The top's core is mostly partitions and SRAMs, and this keeps room for the tree and repairs
set utilization_target 85
set place_density 0.60
set place_padding 1
# Setup is repaired to a margin, since sign-off read one filter path 1.2 ps short where the
# flow's extracted timing had met it
set setup_margin 0.05
# The track memories' read registers are placed below their pins
set read_register_macros RM_IHPSG13_1P_*
# Setup repair only sizes and swaps. With buffering allowed, it strung dozens of single-drive
# buffers along the filter paths and left them slower.
set setup_repair_sequence "unbuffer,sizeup,swap"

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold eight sinks at most
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
# The root's trunks take a buffer every 200 um. At 100 um the trunks of the register tree held up to
# six drive-16 buffers a branch, and the registers' arrivals spread by a standard deviation of
# 0.49 ns at slow and 0.34 ns at fast, with the cell-heavy register tree and the wire-heavy branches
# to the clock gates scaling differently from fast to slow. The tree step then left 2,069 delay cells
# and -0.288 ns of setup. At 200 um, from the same placement and constraints, the spread was 0.087
# and 0.057 ns, and the tree step left 1,145 delay cells and -0.104 ns; at 300 um, 1,023 and
# -0.067 ns, where the help of the sign-off command gives 50 to 200 um as served on this kit.
set cts_buffer_distance 200
# Hold is repaired with a margin, since the extracted wires of sign-off differ from the estimate
set hold_margin 0.08
# Memory clock pins that take the clock ahead of the registers, as master pattern and pin
set early_clock_pins {RM_IHPSG13_1P_* A_CLK}

# ROUTING
set repair_max_slew 1.5
# Routed nets came out up to a third above their global-route estimate, which broke the
# 0.3 pF limit of drive-1 buffers, so the repairs on global routes buffer with drive 2 and up.
set repair_dont_use {sg13g2_buf_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The routed top is repaired to wider margins than the partition. On the 07:09 top, whose ECO
# repaired to 30 ps of setup and 40 ps of hold, sign-off read setup at -1.2 ps and its worst hold
# at +12 ps, and flat timing read hold into the partitions at -0.4 ps.
set eco_setup_margin 0.05
set eco_hold_margin 0.06
# The first round of the 17:20 top repaired setup on estimates of the changed nets and read +0.054 ns,
# and the extraction after it read -0.138 ns, so the top runs up to three rounds.
set eco_rounds 3
# The kit ECO of run F's top read -0.175, -0.122 and -0.015 ns of setup after its three rounds
# (record 17), so the top's kit ECO runs up to four.
set kit_rounds 4
