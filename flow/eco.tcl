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
# Without a source of estimates the repairs gave the nets that they made or changed no wires at all
# (EST-0027, wire load models): a fanout buffer of the top's second round drove 0.275 pF with a
# 0.87 ns edge that the repair never saw, and setup fell from +0.052 to -0.341 ns. Those nets are
# now estimated from the placement; every other net keeps its extracted parasitics.
est::set_parasitics_src placement

# MISSES ON THE EXTRACTED ROUTES
# The database is repaired when its extracted slack falls below these margins, which a level's
# settings may raise.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.03
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.04
}
# The violation counters of the timer crash here, so the electrical misses are counted in its report.
proc misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
  list setup [sta::worst_slack -max] hold [sta::worst_slack -min] electrical $electrical
}
set before [misses]
puts "before the ECO: $before"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_setup_before.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_hold_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_3_eco_electrical_before.txt
set antennas_before [check_antennas -report_file $reports/6_3_eco_antennas_before.rpt]

# PARTITION CLOCK PINS
# A partition's registers take the clock with the top's when its clk pin gets the clock earlier by
# the partition's own insertion delay, which its abstract gives. The specification holds both the
# mean of the partition's registers and the mean of its port registers within 0.1 ns of the top's
# mean, and in run F the port registers took the clock 0.122 ns before the partition's mean
# (record 17): the pin is aimed so that the top's mean falls midway between the two, which leaves
# it about 70 ps on either side. The offsets are read on the extracted routes at the slow corner.
# A pin more than 30 ps off its aim, early or late, is set again (flow/clock_pins.tcl), and one
# more than 60 ps off asks for another round. Run R set only early pins, and its last round left
# u_channel0's pin 0.125 ns late.
set pin_tolerance 0.03
set pin_allowance 0.06
source flow/clock_pins.tcl
set offsets_before [partition_clock_offsets 5_abstract]
set pins_off 0
dict for {name early} $offsets_before {
  puts "$name: clk pin [format %.3f $early] ns early"
  if {abs($early) > $pin_allowance} {
    incr pins_off
  }
}
set needed [expr {[dict get $before setup] < $eco_setup_margin || [dict get $before hold] < $eco_hold_margin
  || [dict get $before electrical] + $antennas_before
  + $pins_off > 0}]

# DRIVERS OVER THEIR LIMITS
# repair_design sees the wires of a routed net only as estimates, and left a repair buffer of the
# partition at 336 fF on its extracted net against its 300 fF limit. The driver of each net that the
# extracted timing finds over a capacitance or slew limit is given the next drive of its kind.
proc over_limit_drivers {} {
  global block
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set section ""
  set drivers {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set section $kind
      continue
    }
    if {[regexp {^max } $line]} {
      set section ""
      continue
    }
    if {$section eq "" || ![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    # The timer prints a name without the escapes that the database keeps before brackets that are
    # not a bus index, as in u_update_pipeline.peak_count_in\[26\]$_DFF_P_: both spellings are tried.
    set name [string map {\\ ""} [string range $pin_name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: no instance for the pin $pin_name over its $section limit"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  return $drivers
}
# From round 2, a driver still over its limit at the largest drive of its kind keeps its cell, and a
# drive-8 buffer beside it takes all its loads: run Q's frozen top kept a 0.648 ns edge at a track
# memory's data pin, against 0.595 ns, from a drive-2 scan flop that has no larger drive. Round 1
# leaves such nets to repair_design, which cleared every one of the partition's.
proc size_up_drivers {} {
  global dont_use_cells repair_dont_use block round
  set sized 0
  set buffered 0
  foreach driver [over_limit_drivers] {
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
      continue
    }
    set larger_found 0
    foreach larger {2 4 8 16} {
      set candidate $stem$larger
      if {$larger <= $drive || $candidate in $dont_use_cells || $candidate in $repair_dont_use
          || [[ord::get_db] findMaster $candidate] eq "NULL"} {
        continue
      }
      puts "ECO: [$driver getName] from $master to $candidate"
      replace_cell [$driver getName] $candidate
      incr sized
      set larger_found 1
      break
    }
    if {$larger_found || $round < 2} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
      set dbu [$block getDbUnitsPerMicron]
      set box [$driver getBBox]
      set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      puts "ECO: [$driver getName] keeps $master, a drive-8 buffer takes its [llength $loads] loads"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
        -location $location -buffer_name eco_drive_${round}_$buffered -net_name eco_drive_net_${round}_$buffered
      incr buffered
    }
  }
  return [expr {$sized + $buffered}]
}

# DISTANT CLOCK SINKS
# The tree step gives a register far from its clock net's driver a buffer of its own beside that
# driver, which leaves the long wire at the register's clock pin: one such pin of the top read a
# 181 ps edge against sign-off's 150 ps. Each such register now also gets a drive-4 buffer beside
# itself.
proc reach_sink_buffers {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach net [$block getNets] {
    if {![string match clknet_reach_* [$net getName]] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![[[$sink getInst] getMaster] isSequential]} {
        continue
      }
      set box [$sink getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] -location $location \
        -buffer_name clkbuf_reach_sink_$index -net_name clknet_reach_sink_$index
      [$sink getNet] setSigType CLOCK
      incr index
    }
  }
  puts "distant clock sinks given a buffer beside them: $index"
}

# MOVES
# A pin swap is valued on the wires that its net had before: on the top, a swap valued at +0.078 ns
# read -0.048 ns once extracted, and the next round's swap left the path at -0.060 ns, as before
# the first. The ECO's setup repair also removes no buffers: in the second round at the new outline
# a removal left a merged net whose global route missed a pin, and repair_timing stopped with
# GRT-0703. It sizes cells, and buffers where the level's sequence allows it, and its hold repair
# keeps the setup margin.
set eco_setup_sequence [join [lsearch -all -inline -not -regexp [split $setup_repair_sequence ,] {^(swap|unbuffer)$}] ,]

# ROUNDS
# A round repairs, routes the changed nets again and extracts. Its repairs see the wires of new and
# changed nets only as estimates, so the next round starts from the fresh extraction while any
# margin is still missed, up to the level's number of rounds, and up to two rounds more while the
# extracted setup or hold slack is below zero.
if {![info exists eco_rounds]} {
  set eco_rounds 2
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $pins
}

# CAPTURE CLOCKS
# Without the tree stage's mirroring, the top's rounds in run L stalled at -0.06 ns on the filter's
# operand registers, whose clock arrives 0.7 ns before that of the register launching their worst
# path. From round 2 those registers get a later clock as in the kit ECO (flow/capture_lag.tcl).
# A register is lagged only with this much hold at its data input and setup at its outputs. At
# 0.2 ns run U's top kept -0.050 ns at table_write_data[82], whose data input had 0.164 ns of hold
# and whose output 1.746 ns of setup.
if {![info exists eco_lag_room]} {
  set eco_lag_room 0.15
}
if {![info exists eco_lag_buffer]} {
  set eco_lag_buffer sg13g2_buf_4
}
source flow/capture_lag.tcl

set changed 0
set markers 0
set violations 0
set round 0
set round_misses $before
# A last round only sizes drivers, when the rounds leave a driver over its limit.
set closing 0
set closed 0
# BEST ROUND
# Each round's database is kept, and the stage ends on the written round with the fewest electrical
# misses and then the best worst slack of setup and hold together, among rounds whose routes are
# clean. Run F's top ECO ended on its first round, with five electrical misses, because its second
# round, which buffered four of them, had the same worst slack (record 17). In run D at the outline of the
# specification the rounds went -0.044 and then -0.049 ns, and the fifth stopped in repair_timing
# with RSZ-0074 (no tree from the global routes of a net) before it wrote a database.
set aborted ""
set best_round 0
set best_score ""
set best_electrical ""
set more $needed
set round_offsets $offsets_before
while {$more || $closing} {
  incr round
  puts "ECO round $round from: $round_misses[expr {$closing ? ", sizing drivers only" : ""}]"
  # PINS BEFORE THE REPAIRS
  # A net keeps its wires only if its pins, their cells and their places are unchanged.
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # REPAIRS
  remove_fillers
  global_route -start_incremental

  if {$round == 1} {
    reach_sink_buffers
  }
  if {!$closing} {
    lassign [balance_partition_pins $round_offsets $pin_tolerance 5_abstract $round] pin_buffers pin_resized
    puts "partition clock pins: $pin_buffers buffers added, $pin_resized buffers resized"
  }
  # RSZ-0074 (no tree from a net's global routes) can stop the design repair at its start. With no
  # electrical miss to repair the round goes on without it, and with one the round is abandoned.
  if {!$closing && [catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    if {[dict get $round_misses electrical]} {
      set aborted "design repair of round $round: $message"
      break
    }
    puts "ECO round $round: design repair stopped with no electrical miss to repair: $message"
  }
  puts "drivers sized up: [size_up_drivers]"
  if {!$closing} {
    # A repair that stops with an error leaves this session's netlist half changed, so the round is
    # abandoned and the stage goes on from the best round that was written (see BEST ROUND).
    if {[dict get $round_misses setup] < $eco_setup_margin
        && [catch {repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_sequence} message]} {
      set aborted "setup repair of round $round: $message"
      break
    }
    if {$round > 1 && [sta::worst_slack -max] < $eco_setup_margin} {
      lag_capture_clocks $eco_setup_margin $eco_lag_room $eco_lag_buffer eco_lag
    }
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin} message]} {
      set aborted "hold repair of round $round: $message"
      break
    }
  }
  detailed_placement
  check_placement -verbose -report_file_name $reports/6_3_check_placement.rpt

  # WIRES OF CHANGED NETS
  set round_changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr round_changed
    }
  }
  puts "nets rerouted in round $round: $round_changed"
  incr changed $round_changed
  global_route -end_incremental

  # DETAILED ROUTE
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/6_3_eco_drc.rpt -save_guide_updates -verbose 1
  set violations [check_antennas -report_file $reports/6_3_eco_antennas.rpt]
  for {set antenna_round 1} {$violations && $antenna_round <= 3} {incr antenna_round} {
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
  set round_misses [misses]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 -fields {slew cap fanout} > $reports/6_3_eco_round${round}_setup.txt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_round${round}_hold.txt
  puts "ECO round $round after: $round_misses, router violations $markers, antenna violations $violations"
  set round_offsets [partition_clock_offsets 5_abstract]
  set pins_off 0
  dict for {name early} $round_offsets {
    puts "$name: clk pin [format %.3f $early] ns early after round $round"
    if {abs($early) > $pin_allowance} {
      incr pins_off
    }
  }
  set score [expr {min([dict get $round_misses setup], [dict get $round_misses hold])}]
  # A clk pin off its aim counts as an electrical miss in the choice of round.
  set round_electrical [expr {[dict get $round_misses electrical] + $pins_off}]
  if {!$markers && !$violations && ($best_score eq "" || $round_electrical < $best_electrical
      || ($round_electrical == $best_electrical && $score > $best_score))} {
    set best_round $round
    set best_score $score
    set best_electrical $round_electrical
    set best_misses $round_misses
    file copy -force $build/6_3_eco.odb $build/6_3_eco_best.odb
  }
  set needed [expr {[dict get $round_misses setup] < $eco_setup_margin
    || [dict get $round_misses hold] < $eco_hold_margin
    || [dict get $round_misses electrical] + $violations + $markers + $pins_off > 0}]
  set missed [expr {[dict get $round_misses setup] < 0 || [dict get $round_misses hold] < 0 || $pins_off > 0}]
  set more [expr {!$closing && $needed && ($round < $eco_rounds || ($missed && $round < $eco_rounds + 2))}]
  set closing 0
  if {!$closed && !$more && [llength [over_limit_drivers]]} {
    set closing 1
    set closed 1
  }
}
if {!$round} {
  file copy -force $build/6_2_route.odb $build/6_3_eco.odb
}
if {$aborted ne ""} {
  puts "ECO: $aborted"
  if {!$best_round} {
    fail "the ECO stopped before any round wrote a clean database: $aborted"
  }
}

# REPORTS
# The reports and the summary are of the round that the stage ends on.
set revert [expr {$round && $best_round && ($aborted ne "" || $best_round != $round)}]
if {$revert} {
  puts "ECO: the stage ends on round $best_round of $round: $best_misses"
  file copy -force $build/6_3_eco_best.odb $build/6_3_eco.odb
  file copy -force $reports/6_3_eco_round${best_round}_setup.txt $reports/6_3_eco_setup_after.txt
  file copy -force $reports/6_3_eco_round${best_round}_hold.txt $reports/6_3_eco_hold_after.txt
  set after $best_misses
  set markers 0
  set violations 0
} else {
  set after [misses]
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_setup_after.txt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_3_eco_hold_after.txt
}
puts "after the ECO: $after"
set eco_figures [list eco_rounds $round eco_final_round [expr {$best_round ? $best_round : $round}] \
  eco_nets_rerouted $changed router_violations $markers antenna_violations $violations]
if {$revert} {
  # The session's netlist is not the kept round's, so the summary gives that round's extracted
  # figures; the final stage reports the kept database in full.
  set handle [open $reports/6_3_eco_summary.txt w]
  puts $handle "wns_ns [format %.3f [dict get $after setup]]"
  puts $handle "hold_wns_ns [format %.3f [dict get $after hold]]"
  puts $handle "electrical_misses [dict get $after electrical]"
  foreach {key value} $eco_figures {
    puts $handle "$key $value"
  }
  close $handle
} else {
  write_summary $reports/6_3_eco_summary.txt $eco_figures
}
