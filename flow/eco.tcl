source flow/load.tcl
source flow/summary.tcl

read_db $build/6_2_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_checked_sdc $sdc_file $build/logs/6_3_sdc.log
set reports $build/reports
source flow/rc.tcl
set_dont_use [concat $dont_use_cells $repair_dont_use]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -global -left $place_padding -right $place_padding
foreach corner $corners {
  read_spef -corner $corner $build/6_2_route_$corner.spef
}

# MISSES ON THE EXTRACTED ROUTES
# The database is repaired when its extracted slack falls below these margins.
set eco_setup_margin 0.03
set eco_hold_margin 0.04
proc misses {} {
  list setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}
set before [misses]
puts "before the ECO: $before"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_setup_before.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_hold_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_3_eco_electrical_before.txt
set antennas_before [check_antennas -report_file $reports/6_3_eco_antennas_before.rpt]
set needed [expr {[dict get $before setup] < $eco_setup_margin || [dict get $before hold] < $eco_hold_margin
  || [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] + $antennas_before > 0}]

if {$needed} {
  # PINS BEFORE THE REPAIRS
  # A net keeps its wires only if its pins, their cells and their places are unchanged.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    lsort $pins
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # REPAIRS
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  if {[dict get $before setup] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $setup_repair_sequence
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose -report_file_name $reports/6_3_check_placement.rpt

  # WIRES OF CHANGED NETS
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "nets rerouted: $changed"
  global_route -end_incremental

  # DETAILED ROUTE
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/6_3_eco_drc.rpt -save_guide_updates -verbose 1
  set violations [check_antennas -report_file $reports/6_3_eco_antennas.rpt]
  for {set round 1} {$violations && $round <= 3} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/6_3_eco_drc.rpt -save_guide_updates -verbose 1
    set violations [check_antennas -report_file $reports/6_3_eco_antennas.rpt]
  }
  global_connect
  check_supply_connections $block
  write_db $build/6_3_eco.odb
  extract_by_corner $build/6_3_eco
  set markers 0
  if {[file exists $reports/6_3_eco_drc.rpt]} {
    set handle [open $reports/6_3_eco_drc.rpt]
    set markers [regexp -all {violation type:} [read $handle]]
    close $handle
  }
} else {
  file copy -force $build/6_2_route.odb $build/6_3_eco.odb
  set changed 0
  set markers 0
  set violations 0
}

# REPORTS
set after [misses]
puts "after the ECO: $after"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_setup_after.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_hold_after.txt
write_summary $reports/6_3_eco_summary.txt [list eco_nets_rerouted $changed router_violations $markers antenna_violations $violations]
