# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.015 [all_outputs]

# DESIGN RULES
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FRONT-END INTERFACE
set_input_delay {*}$outside -max 5.8 [get_ports {fe_ts* fe_ts_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {fe_ts* fe_ts_valid}]
set_output_delay {*}$outside -max 5.8 [get_ports fe_win_en]
set_output_delay {*}$outside -min 0.0 [get_ports fe_win_en]

# TOP INTERFACE
set from_top [get_ports {shot gate_* peak_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set to_top [get_ports {close_* peak_valid peak_gate* peak_bin* peak_count* peak_left* peak_right* peak_floor* peak_total* cfg_rvalid cfg_rdata*}]
set_input_delay {*}$outside -max 5.2 $from_top
set_input_delay {*}$outside -min 0.0 $from_top
set_output_delay {*}$outside -max 5.3 $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# RESET
# rst_n comes from a top flop of its own under the pin, and fans out to every register here
set_input_delay {*}$outside -max 2.8 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN
# scan_en and test_mode have no case analysis here, so that the flow repairs hold on the shift
# paths too. Sign-off holds test_mode in each mode and scan_en in func, and times scan_en in shift.
# Their trees are timed over one functional period with no delay outside, since they only change
# while the clock runs slowly.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 5.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
