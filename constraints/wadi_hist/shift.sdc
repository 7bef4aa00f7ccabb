# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# TEST CONTROLS
# Shift mode: test_mode is set before the test and held, and drives every reset straight from its
# pin. scan_en is timed like the tester's other inputs.
set_case_analysis 1 [get_ports test_mode]

# PROPAGATION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk host_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports {clk host_clk}]]
set_load 0.015 [all_outputs]

# DESIGN RULES
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# FRONT-END INTERFACE
set core_outside [at_mean_arrival clk]
set front_end_inputs [get_ports {fe_ts* fe_shot fe_azimuth*}]
set_input_delay {*}$core_outside -max 16.0 $front_end_inputs
set_input_delay {*}$core_outside -min 0.0 $front_end_inputs
set_output_delay {*}$core_outside -max 16.0 [get_ports fe_win_en*]
set_output_delay {*}$core_outside -min 0.0 [get_ports fe_win_en*]

# HOST LINK
set host_outside [at_mean_arrival host_clk]
set host_inputs [get_ports {host_rx_data* host_rx_valid host_rx_last host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data* host_tx_valid host_tx_last}]
set_input_delay {*}$host_outside -max 16.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 16.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# SCAN
# Chain 10 holds the host_clk flops
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[10]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[10]}]]
set_input_delay {*}$core_outside -max 16.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$host_outside -max 16.0 [get_ports {scan_in[10]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$host_outside -max 16.0 [get_ports {scan_out[10]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[10]}]

# SCAN ENABLE
# The tester drives scan_en like the other scan inputs
set_input_delay {*}$core_outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
# scan_en also reaches the host_clk scan flops and clock gates of chain 10, a crossing from clk. The
# path starts at the input delay above, which counts the tester's 16 ns from the mean clk arrival at
# the core registers, so we bound it to the shift period, the next edge of the two clocks that the
# tester runs in phase. Hold is cut with the crossings below.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks host_clk]

# RESETS
# In test mode both reset pins drive every register directly, and the tester holds them while
# the chains shift. We bound their spread like any input here, to the 40 ns period less the
# tester's 16 ns.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
# The raw resets have no clock to hold against
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# CROSSINGS
# The host link crosses between clk and host_clk through the Gray pointers and words of its FIFOs
# and the two handshakes of its reset sequence. We bound each crossing path to the functional clk
# period, so that pointer bits and words stay within one clk cycle of each other.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
# The same bound from the host side
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
