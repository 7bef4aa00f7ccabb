source flow/load.tcl
source flow/summary.tcl

read_db $build/4_place.odb
set block [ord::get_db_block]
read_checked_sdc $sdc_file $build/logs/5_sdc.log

# TIMING SETUP
source flow/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take eight sinks at most
# and the root is buffered at a fixed distance. Non-default rules are left off, since timing
# repair on a tree that has them can stop with ODB-0445.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -balance_levels -apply_ndr none -repair_clock_nets

# EARLY MEMORY CLOCKS
# The tree pads the memories' clock pins with delay buffers to the latency of the registers.
# Their read paths bind, with a clock-to-output of several nanoseconds at the slow corner, while
# their inputs have time to spare, so each listed pin is taken back above the highest delay buffer
# on its path, the buffers left without load are removed and the new wires are buffered.
set early_pins {}
foreach inst [$block getInsts] {
  foreach {pattern pin} $early_clock_pins {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend early_pins [$inst findITerm $pin]
    }
  }
}
foreach iterm $early_pins {
  set net [$iterm getNet]
  set target $net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[string match delaybuf_* [[$driver getInst] getName]]} {
      set target $net
    }
  }
  if {$target ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $target
  }
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}
puts "[llength $early_pins] memory clock pins taken above their delay buffers"
if {[llength $early_pins]} {
  repair_clock_nets
}

# DISTANT CLOCK SINKS
# The tree can leave a register on an upper net, far from that net's driver, and the long wire
# then slows the edges at every pin of the net. Such a register gets a buffer of its own beside
# the driver. Clock gates and memories are left where the tree put them.
set sink_reach [expr {400 * [$block getDbUnitsPerMicron]}]
set reach_master [[ord::get_db] findMaster sg13g2_buf_8]
set far_sinks {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {$sink eq $driver || ![$master isSequential] || [$master getType] eq "BLOCK" || [string match *lgcp* [$master getName]]} {
      continue
    }
    lassign [[$sink getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $sink_reach} {
      lappend far_sinks [list $sink $net $driver_x $driver_y]
    }
  }
}
set reach_index 0
foreach far $far_sinks {
  lassign $far sink net driver_x driver_y
  set buffer [odb::dbInst_create $block $reach_master clkbuf_reach_$reach_index]
  set reach_net [odb::dbNet_create $block clknet_reach_$reach_index]
  $reach_net setSigType CLOCK
  $sink disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $reach_net
  $sink connect $reach_net
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  incr reach_index
}
puts "$reach_index distant clock sinks given a buffer of their own"

# CLOCK FANOUT
# Liberty's fanout limit of 8 holds on clock nets, and the flow's repairs leave clock nets alone.
# Where the leaf buffers of a gated clock lie within one buffer distance of each other, the tree
# builds no level between the gate's root buffer and its leaves, and the root drives them all
# (16 to 32 leaf buffers at the top with trunks buffered every 200 um, record 16). The loads of
# such a net are halved by location, across the longer side of their box, until each group has
# eight or fewer; each group gets a buffer of the driver's master (the root buffer's where the driver is
# no buffer) at the group's centre.
proc split_by_location {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [[$load getInst] getLocation] $axis] [$load getId] $load]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set half [expr {([llength $sorted] + 1) / 2}]
  set first {}
  set second {}
  foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $entry 2]
  }
  foreach entry [lrange $sorted $half end] {
    lappend second [lindex $entry 2]
  }
  return [concat [split_by_location $first $limit] [split_by_location $second $limit]]
}
set fanout_limit 8
set split_index 0
set split_nets 0
set pending [$block getNets]
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout_limit} {
      continue
    }
    incr split_nets
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set master [[ord::get_db] findMaster $cts_root_buffer]
    }
    foreach group [split_by_location $loads $fanout_limit] {
      set buffer [odb::dbInst_create $block $master clkbuf_split_$split_index]
      set group_net [odb::dbNet_create $block clknet_split_$split_index]
      $group_net setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $load disconnect
        $load connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr split_index
    }
    lappend next $net
  }
  set pending $next
}
puts "$split_nets clock nets over a fanout of $fanout_limit split behind $split_index buffers"
global_connect

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_checked_sdc $sdc_file $build/logs/5_sdc_propagated.log
estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/5_cts_skew_before_repair.txt

# PORT REGISTERS NEAR THE MEAN
# In a partition the port registers took the clock 0.122 ns before the partition's mean on the routed
# database (records 17, 18), and the parent's ECO can place the pin so that both means meet its
# allowance only within about 0.04 ns. Port registers more than cts_port_lag_ns before the mean get a
# buffer in front of their clock pins, one for the early port registers of each clock net.
if {[info exists cts_port_lag_ns]} {
  set data_inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {![regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [get_ports -filter "direction == output" *] {
    if {![regexp {^scan_out.*$} [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set port_registers {}
  foreach pins [list [get_fanout -from $data_inputs -flat -endpoints_only -trace_arcs timing] \
                     [get_fanin -to $data_outputs -flat -startpoints_only -trace_arcs timing]] {
    foreach pin $pins {
      if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
      }
    }
  }
  proc port_register_arrivals {port_registers} {
    set all {}
    set ports {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      set arrival [expr {[lindex $corners 1] * 1e9}]
      lappend all $arrival
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        dict set ports [get_full_name $pin] $arrival
      }
    }
    set values [dict values $ports]
    list [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $ports
  }
  lassign [port_register_arrivals $port_registers] mean port_mean arrivals
  puts "before the lag: register mean [format %.3f $mean] ns, port registers [format %.3f $port_mean] ns"
  set groups {}
  dict for {pin_name arrival} $arrivals {
    if {$arrival < $mean - $cts_port_lag_ns} {
      dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin_name]]] $pin_name
    }
  }
  set lag_buffers 0
  dict for {net_name pin_names} $groups {
    insert_buffer -buffer_cell $cts_port_lag_buffer -net [get_nets $net_name] -load_pins [get_pins $pin_names] \
      -buffer_name clkbuf_port_lag_$lag_buffers -net_name clknet_port_lag_$lag_buffers
    incr lag_buffers
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_port_lag_* [$inst getName]]} {
      [[$inst findITerm X] getNet] setSigType CLOCK
    }
  }
  estimate_parasitics -placement
  lassign [port_register_arrivals $port_registers] mean port_mean arrivals
  puts "after $lag_buffers port lag buffers: register mean [format %.3f $mean] ns, port registers [format %.3f $port_mean] ns"
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -sequence $setup_repair_sequence
repair_timing -hold -hold_margin $hold_margin
# No mirroring after the repairs: its result depends on where the repairs' objects lie in memory,
# so it did not repeat from one run to the next, and it saves only 1.5% of the wirelength here.
detailed_placement
check_placement -verbose -report_file_name $build/reports/5_check_placement.rpt

# CHECKS
global_connect
check_supply_connections $block
check_constrained $build/reports/5_check_setup.txt $unconstrained_allowed
write_db $build/5_cts.odb

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_clock_skew -digits 3 > $reports/5_cts_skew.txt
report_clock_min_period > $reports/5_cts_min_period.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/5_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/5_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
}
write_summary $reports/5_cts_summary.txt [list clock_buffers $clock_buffers]
