# The stage's figures go to one file of name and value lines, which make appends to the run list.
proc write_summary {path extra} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu ** 2}]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu ** 2}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set handle [open $path w]
  puts $handle "wns_ns [format %.3f [sta::worst_slack -max]]"
  puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max]]"
  puts $handle "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
  puts $handle "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
  foreach {name value} $extra {
    puts $handle "$name $value"
  }
  puts $handle "standard_cells $cell_count"
  puts $handle "cell_area_um2 [format %.0f $cell_area]"
  puts $handle "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
  close $handle
}
