# SYNTHESIS
set clock_period_ps 8510
set synth_blackboxes {}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
# The core is inset by 20 sites east and west, by three rows south and by at least 9.7 um north,
# so that its edges fall on the site and row grid.
set die_width 1300
set die_height 1530
set die_area [list 0 0 $die_width $die_height]
set core_sites [expr {int(($die_width - 19.2) / 0.48 + 1e-6)}]
set core_rows [expr {int(($die_height - 11.34 - 9.7) / 3.78 + 1e-6)}]
set core_area [list 9.6 11.34 [format %.2f [expr {9.6 + $core_sites * 0.48}]] [format %.2f [expr {11.34 + $core_rows * 3.78}]]]
set min_routing_layer Metal2
set max_routing_layer Metal5

# CONSTRAINT CHECKS
set unconstrained_allowed {}

# MACROS
# The column stands against the west and north core edges. From the north, each pair faces
# its pin edges across a 90 um channel for the capture flops, and the pairs are 20 um apart.
# Memory m holds buffer m[1] of gate half m[0], so the north pair takes both buffers of gates
# 0 to 15 (memories 0 and 2) and the south pair those of gates 16 and up. Each channel then
# serves one peak lane, and only the accumulator joins the two channels.
set macro_halo 4.0
set hist_ram_width 685.49
set block_grid_x 0.48
set block_grid_y 0.42
set macro_groups [list \
  [list RM_IHPSG13_2P_* column [lindex $core_area 0] [lindex $core_area 3] {R0 MX R0 MX} {90 20 90} {0 2 1 3}]]

# PINS
# The front-end pins sit in the middle of the south edge, over the match unit. The rest face
# the top's band on the north edge, east of the macro column.
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_length 1.0
set pin_pitch_x 0.48
set pin_pitch_y 0.42
set pin_groups [list \
  [list south spread {fe_ts fe_ts_valid shot fe_win_en} [expr {$die_width / 2 - 200}] [expr {$die_width / 2 + 200}]] \
  [list north spread {gate_* close_* clk rst_n peak_* cfg_* scan_* test_mode} \
    [expr {[lindex $core_area 0] + $hist_ram_width + 15}] [expr {$die_width - 20}]]]

# SCAN
set scan_enable_port scan_en
set scan_flop_pattern {sg13g2_(dfrbpq?_\d)}
set scan_twin_prefix sg13g2_s
# Two chains of clk flops split at the median x, each starting and ending at the north pins
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
}
set scan_split_axis x
set scan_strip_width 60
set scan_first_stage_pattern {*.stage1*}

# POWER GRID
# The TopMetal1 straps are the partition's supply pins.
set supply_pin_layers {TopMetal1}
set rail_width 0.44
set top1_width 2.2
set top1_pitch 75.6
set top1_offset 13.6
set top1_spacing 2.0
set sram_pattern RM_IHPSG13_*
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0
set sram_strap_spacing 2.0

# PLACEMENT
# The specification's utilization for the routed partition, cells and macros over the core
set utilization_target 52
set place_padding 1
# Global placement spreads the cells at their share of the free core and this margin above it
set place_density_margin 0.10
# The front-end ports' registers are placed beside their pins in the south band
set port_register_ports {fe_ts* fe_ts_valid fe_win_en}
# Global placement fences the front end, the gate table and the match unit into the band below
# the memories, and the registers on each memory's pins into the channel that the pins face.
# Flattening names the registers of a module's outputs after the top's wires (group_*, start).
set south_band_registers {u_frontend.* u_match.* fe_win_en* group_* match_ts*}
set channel_macros RM_IHPSG13_2P_*
# Setup is repaired with room for the kit update's 12% more wire capacitance
set setup_margin 0.3
set setup_repair_sequence "unbuffer,sizeup,swap,buffer"

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold eight sinks at most
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_port_lag_ns 0.05
set cts_port_lag_buffer sg13g2_buf_4
# Hold is repaired with a margin, since the extracted wires of sign-off differ from the estimate
set hold_margin 0.08
# Memory clock pins that take the clock ahead of the registers, as master pattern and pin
set early_clock_pins {}

# ROUTING
set repair_max_slew 1.5
# Routed nets came out up to a third above their global-route estimate, which broke the
# 0.3 pF limit of drive-1 buffers, so the repairs on global routes buffer with drive 2 and up.
set repair_dont_use {sg13g2_buf_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
