# SYNTHESIS
set clock_period_ps 8510
set synth_blackboxes {hist_channel}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
# The core is inset by ten sites east and west and by one row south, on the site grid.
set die_area {0 0 4980 1992}
set core_area {4.8 3.78 4975.2 1988.28}
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# CONSTRAINT CHECKS
# The partitions tie their scan outputs low until their chains are stitched, so their timing
# views have no arcs to those pins.
set unconstrained_allowed {scan_out?[0-7]?}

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
set pin_groups {
  {south align {fe_ts fe_ts_valid fe_win_en}}
  {south spread {fe_azimuth fe_shot clk rst_n} 2445 2535}
  {north spread {host_clk host_rst_n host_rx_* host_tx_*} 2190 2790}
  {west spread {scan_en test_mode scan_in} 1560 1740}
  {east spread {scan_out} 1560 1740}
}

# SCAN
set scan_enable_port scan_en
set scan_flop_pattern {sg13g2_(dfrbpq?_\d)}
set scan_twin_prefix sg13g2_s

# POWER GRID
# TopMetal2 straps come in VDD and VSS pairs every 125 um, so that each row of supply bumps on
# the 250 um grid lands on a strap of its own net.
set supply_pin_layers {}
set rail_width 0.44
set top1_width 2.2
set top1_pitch 75.6
set top1_offset 13.6
set top1_spacing 2.0
set top2_width 10.0
set top2_pitch 125.0
set top2_offset 20.0
set top2_spacing 10.0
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
set setup_margin 0.0
