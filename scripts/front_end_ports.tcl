# Distance and slack of the partition's front-end ports, from a routed database and its slow SPEF.
# Environment: ODB, SPEF, SDC, REPORT.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES AND DATABASE
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc port_centre {name} {
  global block dbu
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc inst_centre {name} {
  global block dbu
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# PATHS BY PORT
set handle [open $::env(REPORT) w]
puts $handle [format "%-16s %-40s %9s %9s %9s" port register x_um y_um slack_ns]
set worst_in 1e9
set worst_out 1e9
set longest 0.0
set ports {}
foreach port [get_ports {fe_ts[*] fe_ts_valid fe_win_en}] {
  lappend ports [get_full_name $port]
}
foreach port $ports {
  if {$port eq "fe_win_en"} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
    set pin [get_property [lindex $ends 0] startpoint]
  } else {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    set pin [get_property [lindex $ends 0] endpoint]
  }
  if {[llength $ends] != 1} {
    error "no timed path through $port"
  }
  set slack [get_property [lindex $ends 0] slack]
  set register [get_full_name [get_cells -of_objects $pin]]
  lassign [port_centre $port] port_x port_y
  lassign [inst_centre $register] register_x register_y
  set distance [expr {abs($port_x - $register_x) + abs($port_y - $register_y)}]
  set longest [expr {max($longest, $distance)}]
  if {$port eq "fe_win_en"} {
    set worst_out [expr {min($worst_out, $slack)}]
  } else {
    set worst_in [expr {min($worst_in, $slack)}]
  }
  puts $handle [format "%-16s %-40s %9.1f %9.1f %9.3f   distance %.1f um" $port $register $register_x $register_y $slack $distance]
}
puts $handle [format "worst fe_ts slack %.3f ns, fe_win_en slack %.3f ns, longest pin-to-register distance %.1f um" $worst_in $worst_out $longest]
close $handle
