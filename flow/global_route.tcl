source flow/load.tcl
source flow/summary.tcl

read_db $build/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_checked_sdc $sdc_file $build/logs/6_1_sdc.log
set reports $build/reports

# TIMING SETUP
source flow/rc.tcl
set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -global -left $place_padding -right $place_padding

# PARTITION EDGE ANTENNAS
# A partition's abstract has no antenna values, so a diode goes beside each of its inputs and
# beside each gate that it drives, where the top's wire meets the partition's.
source flow/edge_antennas.tcl

# GLOBAL ROUTE
# Metal2 and Metal3 keep most of their room for the cells' pins and for detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
pin_access
file delete -force $reports/6_1_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/6_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Nets that detour around the memories come out of detailed routing with far more slew than
# the global routes show, so the repair holds slew well below Liberty's limit.
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -sequence $setup_repair_sequence
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/6_1_antennas.rpt
check_placement -verbose -report_file_name $reports/6_1_check_placement.rpt

# CHECKS
global_connect
check_supply_connections $block
write_db $build/6_1_groute.odb

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/6_1_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/6_1_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_electrical.txt
set overflow 0
if {[file exists $reports/6_1_congestion.rpt]} {
  set handle [open $reports/6_1_congestion.rpt]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
}
write_summary $reports/6_1_groute_summary.txt [list overflow $overflow]
