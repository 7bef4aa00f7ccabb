# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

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
set_input_delay {*}$core_outside -max 5.5 $front_end_inputs
set_input_delay {*}$core_outside -min 0.0 $front_end_inputs
set_output_delay {*}$core_outside -max 5.5 [get_ports fe_win_en*]
set_output_delay {*}$core_outside -min 0.0 [get_ports fe_win_en*]

# HOST LINK
set host_outside [at_mean_arrival host_clk]
set host_inputs [get_ports {host_rx_data* host_rx_valid host_rx_last host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data* host_tx_valid host_tx_last}]
set_input_delay {*}$host_outside -max 9.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 9.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# SCAN
# Chain 10 holds the host_clk flops
# The scan inputs' hold is repaired against a minimum input delay scan_hold_extra below the
# 0.0 ns of the shift mode's constraints. Without it the frozen top of run H missed hold in shift
# mode at the fast corner by 0.011 ns from scan_in[9], a path that the flow timed about 0.07 ns
# better than sign-off (record 19).
set scan_hold_extra 0.15
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[10]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[10]}]]
set_input_delay {*}$core_outside -max 16.0 $core_scan_in
set_input_delay {*}$core_outside -min [expr {-$scan_hold_extra}] $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$host_outside -max 16.0 [get_ports {scan_in[10]}]
set_input_delay {*}$host_outside -min [expr {-$scan_hold_extra}] [get_ports {scan_in[10]}]
set_output_delay {*}$host_outside -max 16.0 [get_ports {scan_out[10]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[10]}]
# The tester drives the scan inputs only while the chains shift, so their setup is cut at the
# functional period; the shift budget above stays for reports. Hold keeps its check, since it is
# the same edge in both modes: run H cut both, and the flow then repaired no scan input path.
set_false_path -setup -from [get_ports scan_in*]
# The tester samples the scan outputs only while the chains shift
set_false_path -setup -to [get_ports scan_out*]

# TEST CONTROLS
# scan_en and test_mode have no case analysis here, so that the flow repairs hold on the shift
# paths too. Sign-off holds test_mode in each mode and scan_en in func, and times scan_en in shift.
# Here both trees are timed with no delay outside, and bounded below.
set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
# Both stand still through every functional test. Sign-off times scan_en in shift at 40 ns and
# holds test_mode at 1 there.
# Over one functional period their trees were not feasible: a partition's scan_en needs 4.27 ns
# inside it, which left 1.8 ns for the 4 mm from the west edge to the last partition, and with
# -0.95 ns there the tree step's setup repair stopped early and left the worst functional path at
# -0.72 ns (scan_en held at 0, 5_cts of run D's flow). They are bounded to four functional periods
# (34.04 ns, inside the shift period); hold keeps its check at the same edge.
set_max_delay [expr {4 * 8.51}] -from [get_ports {scan_en test_mode}]

# RESETS
# Both resets assert asynchronously and are released through synchronizers. With test_mode free
# the reset pins also reach every register through the test bypass, so we bound their spread to
# one clk period.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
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
