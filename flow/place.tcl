source flow/load.tcl

read_db $build/4_2_scan.odb
set block [ord::get_db_block]
read_checked_sdc $sdc_file $build/logs/4_sdc.log
check_constrained $build/reports/4_check_setup.txt $unconstrained_allowed

# TIMING SETUP
source flow/rc.tcl
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PORT BUFFERS
# Every port that switches meets a buffer first, the scan ports of the new chains too.
buffer_ports -inputs -outputs

# DESIGN REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# DETAILED PLACEMENT
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence $setup_repair_sequence
detailed_placement
check_placement -verbose -report_file_name $build/reports/4_check_placement.rpt
write_db $build/4_place.odb

# CHECKS
global_connect
check_supply_connections $block
check_constrained $build/reports/4_check_setup.txt $unconstrained_allowed

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max -digits 3 > $reports/4_place_wns.txt
report_tns -digits 3 > $reports/4_place_tns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/4_place_paths.txt
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end > $reports/4_place_endpoints.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# CONGESTION ESTIMATE
# A global route of the placed cells, not kept in the database, gives the overflow to expect.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
# The router writes its report only when it leaves overflow, so an old one is removed first.
file delete -force $reports/4_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
set overflow 0
set overflow_gcells 0
if {[file exists $reports/4_place_congestion.rpt]} {
  set handle [open $reports/4_place_congestion.rpt]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $count
    incr overflow_gcells
  }
  close $handle
}
estimate_parasitics -global_routing
set wns_routed [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/4_place_paths_global_route.txt

set core [$block getCoreArea]
set core_area_um2 [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set handle [open $reports/4_place_summary.txt w]
puts $handle "wns_ns [format %.3f $wns]"
puts $handle "tns_ns [format %.3f $tns]"
puts $handle "wns_global_route_ns [format %.3f $wns_routed]"
puts $handle "overflow $overflow"
puts $handle "overflow_gcells $overflow_gcells"
puts $handle "standard_cells $cell_count"
puts $handle "cell_area_um2 [format %.0f $cell_area]"
puts $handle "macro_area_um2 [format %.0f $macro_area]"
puts $handle "core_area_um2 [format %.0f $core_area_um2]"
puts $handle "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area_um2}]]"
puts $handle "cell_density_pct [format %.1f [expr {100 * $cell_area / ($core_area_um2 - $macro_area)}]]"
close $handle
