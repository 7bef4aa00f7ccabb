source flow/load.tcl
source flow/summary.tcl

read_db $build/6_1_groute.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_checked_sdc $sdc_file $build/logs/6_2_sdc.log
set reports $build/reports
source flow/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# FILL
# Plain fill only, since the kit's decap cells break Metal1 spacing (M1.b) beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/6_2_check_placement.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/6_2_route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS AFTER ROUTING
# Diodes need free sites, so the fill gives way for each round of repair and routing. Rerouted
# long nets can break the rule again, so up to three rounds are run.
set violations [check_antennas -report_file $reports/6_2_antennas.rpt]
for {set round 1} {$violations && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/6_2_route_drc.rpt -save_guide_updates -verbose 1
  set violations [check_antennas -report_file $reports/6_2_antennas.rpt]
}

# CHECKS
global_connect
check_supply_connections $block
write_db $build/6_2_route.odb

# REPORTS
# Extraction drops the router's patches, so it follows the database write.
extract_by_corner $build/6_2_route
set markers 0
if {[file exists $reports/6_2_route_drc.rpt]} {
  set handle [open $reports/6_2_route_drc.rpt]
  set markers [regexp -all {violation type:} [read $handle]]
  close $handle
}
write_summary $reports/6_2_route_summary.txt [list router_violations $markers antenna_violations $violations]
