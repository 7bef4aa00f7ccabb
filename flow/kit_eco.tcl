set corners {slow typ fast}
source flow/kit_load.tcl
source flow/summary.tcl

# ROUND
# Every round runs in a session of its own. The extractor reorders the wires that it reads, and the
# detailed router stopped on some reordered tie-cell wires of the partition (DRT-1010, non-orthogonal
# wire), so no session routes after it has extracted. Round 0 extracts the frozen database, and each
# later round starts from the database and extraction of the one before.
set round $::env(KIT_ROUND)
if {![info exists kit_rounds]} {
  set kit_rounds 3
}
if {$round == 0 || $round == 1} {
  read_db $build/6_final.odb
} else {
  read_db $build/7_kit_[expr {$round - 1}].odb
}
set block [ord::get_db_block]

# PARTITION VIEWS
# The frozen database holds each partition's frozen physical view, whose obstructions differ from
# those of the partition's kit ECO, so the top's sign-off found its partition masters unlike the
# ECO's view (record 17). Before round 1 changes anything, each partition's instances take the
# master of the ECO's view (7_abstract), read into a library of its own, and the frozen master is
# removed; partition pins are the same in both views, and the routes see the ECO's obstructions.
if {$round == 1} {
  foreach name $blocks {
    set db [ord::get_db]
    set old_master [$db findMaster $name]
    set view [file normalize build/$name/7_abstract/$name.lef]
    set link $build/7_kit_views/${name}_kit_eco.lef
    file mkdir $build/7_kit_views
    file delete $link
    file link -symbolic $link $view
    read_lef -library $link
    set library [$db findLib ${name}_kit_eco]
    if {$library eq "NULL" || [set new_master [$library findMaster $name]] eq "NULL"} {
      fail "$view gives no master $name"
    }
    set swapped 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq $old_master} {
        if {![$inst swapMaster $new_master]} {
          fail "[$inst getName] does not take the master $name of $view"
        }
        incr swapped
      }
    }
    odb::dbMaster_destroy $old_master
    if {[[[$db findMaster $name] getLib] getName] ne "${name}_kit_eco"} {
      fail "the frozen master $name is still found after its instances took $view"
    }
    puts "partition view: $swapped instances of $name take $view"
  }
}
set ::clock_tree_built 1

# PORT HOLD AT THE FAST CORNER
# Sign-off picks the register that a port's delays refer to at each corner on its own, while this
# session picks one for all corners. In run I the two picks differed at the fast corner, and the
# top's kit ECO read the front-end inputs' hold at +0.058 ns or better where sign-off read -0.026 ns
# (fe_ts into u_channel0 and u_channel3). The ECO repairs the data inputs' hold against a
# minimum input delay kit_port_hold_extra below the constraints' 0.0.
set kit_port_hold_extra 0.12
set handle [open $sdc_file]
set constraints [read $handle]
close $handle
set lowered [regsub -all -line {^(set_input_delay .*) -min 0\.0 (\$(front_end_inputs|host_inputs))$} $constraints \
  "\\1 -min -$kit_port_hold_extra \\2" constraints]
if {[regexp -line {^set front_end_inputs } $constraints] && $lowered != 2} {
  fail "$sdc_file: $lowered minimum input delays of 0.0 on \$front_end_inputs and \$host_inputs, expected 2"
}
if {$lowered} {
  set kit_sdc_file $build/7_kit_flow.sdc
  set handle [open $kit_sdc_file w]
  puts -nonewline $handle $constraints
  close $handle
  puts "data input minimum delays lowered by $kit_port_hold_extra ns: $lowered"
} else {
  set kit_sdc_file $sdc_file
}
read_checked_sdc $kit_sdc_file $build/logs/7_kit_sdc.log
set reports $build/reports

# UPDATED RC
# rc.tcl takes the wire RC and the extraction rules from $platform, which here is the kit
# update's folder, and scales each corner from them as the frozen flow does.
set platform $kit_update
source flow/rc.tcl
set kit_dont_use [lsort -unique [concat $dont_use_cells $repair_dont_use $kit_banned_cells]]
set_dont_use $kit_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.03
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 0.04
}

# FIGURES AND REPORTS
# The violation counters of the timer crash here, so the electrical misses are counted in its report.
proc electrical_count {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
  regexp -all {\(VIOLATED\)} [sta::redirect_string_end]
}
proc figures {} {
  global corners block kit_banned_cells
  set result {}
  foreach corner $corners {
    dict set result setup_$corner [format %.3f [sta::worst_slack -max -corner $corner]]
    dict set result hold_$corner [format %.3f [sta::worst_slack -min -corner $corner]]
    dict set result electrical_$corner [electrical_count $corner]
  }
  set banned 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_banned_cells} {
      incr banned
    }
  }
  dict set result banned $banned
  return $result
}
proc worst {figures kind} {
  global corners
  set values {}
  foreach corner $corners {
    lappend values [dict get $figures ${kind}_$corner]
  }
  expr {$kind eq "electrical" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}
}
proc write_reports {tag figures} {
  global corners reports
  set handle [open $reports/7_kit_${tag}_figures.txt w]
  dict for {name value} $figures {
    puts $handle "$name $value"
  }
  close $handle
  foreach kind {setup hold electrical} {
    file delete $reports/7_kit_${tag}_$kind.txt
  }
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -digits 3 \
      -fields {slew cap fanout} >> $reports/7_kit_${tag}_setup.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -digits 3 \
      >> $reports/7_kit_${tag}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner \
      >> $reports/7_kit_${tag}_electrical.txt
  }
}

# HOLD AT THE DELAY CELLS
# Each delay cell's worst hold slack through its output, over the corners, is added to a table as
# a column for each step.
set delay_table $reports/7_kit_delay_cells.txt
proc add_delay_column {title} {
  global delay_table
  set handle [open $delay_table]
  set rows [split [string trim [read $handle]] "\n"]
  close $handle
  set lines [list "[lindex $rows 0] $title"]
  foreach row [lrange $rows 1 end] {
    set pins [get_pins -quiet [lindex $row 0]/X]
    lappend lines "$row [expr {[llength $pins] ? [format %.3f [get_property $pins slack_min]] : "-"}]"
  }
  set handle [open $delay_table w]
  puts $handle [join $lines "\n"]
  close $handle
}

# ROUND 0: THE FROZEN DATABASE ON THE UPDATED RC
if {$round == 0} {
  set handle [open $delay_table w]
  puts $handle "cell"
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $kit_banned_cells} {
      dict incr counts $master
    }
    if {[string match sg13g2_dlygate4sd* $master]} {
      puts $handle [$inst getName]
    }
  }
  close $handle
  puts "banned instances in the frozen database: $counts"
  extract_by_corner $build/7_kit_0
  set frozen [figures]
  dict set frozen antenna_violations [check_antennas -report_file $reports/7_kit_frozen_antennas.rpt]
  write_reports frozen $frozen
  add_delay_column frozen
  puts "frozen database on the updated RC: $frozen"
  exit
}

# PARASITICS
# The repairs estimate every net that they or the replacements change from the placement, and the
# other nets keep the extraction of the round before.
foreach corner $corners {
  read_spef -corner $corner $build/7_kit_[expr {$round - 1}]_$corner.spef
}
est::set_parasitics_src placement
set start [figures]
puts "kit ECO round $round from: $start"

# EQUIVALENT GROUPS
source flow/kit_groups.tcl
check_groups $group_cells
check_groups $strong_group_cells
proc split_gate {inst index groups} {
  global block
  set banned [[$inst getMaster] getName]
  lassign [dict get $groups $banned] output first first_output second mapping second_output
  set db [ord::get_db]
  set nets [dict create]
  foreach pin {A B} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set output_net [[$inst findITerm $output] getNet]
  set stem kit_[string range $banned 7 end-2]_$index
  set inner [odb::dbNet_create $block ${stem}_net]
  set first_inst [odb::dbInst_create $block [$db findMaster $first] ${stem}_a]
  set second_inst [odb::dbInst_create $block [$db findMaster $second] ${stem}_b]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  $first_inst setOrient $orient
  $first_inst setLocation $x $y
  $second_inst setOrient $orient
  $second_inst setLocation [expr {$x + [[$first_inst getMaster] getWidth]}] $y
  foreach new [list $first_inst $second_inst] {
    $new setPlacementStatus PLACED
  }
  odb::dbInst_destroy $inst
  [$first_inst findITerm A] connect [dict get $nets A]
  [$first_inst findITerm B] connect [dict get $nets B]
  [$first_inst findITerm $first_output] connect $inner
  foreach {pin source} $mapping {
    [$second_inst findITerm $pin] connect [expr {$source eq "first" ? $inner : [dict get $nets $source]}]
  }
  if {$output_net ne "NULL"} {
    [$second_inst findITerm $second_output] connect $output_net
  }
}

# SWAPS
# Drive-1 buffers and inverters take the drive-2 master, which is one site wider. Delay cells
# become a drive-2 buffer, and the hold repair then adds what their endpoints still need.
set swaps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2}
foreach cell $kit_banned_cells {
  if {[string match sg13g2_dlygate4sd* $cell]} {
    lappend swaps $cell sg13g2_buf_2
  }
}
dict for {cell substitute} $swaps {
  if {$substitute in $kit_dont_use} {
    fail "the substitute $substitute of $cell is banned or not to be used"
  }
}
foreach groups [list $group_cells $strong_group_cells] {
  foreach cell [dict keys $groups] {
    foreach substitute [list [lindex [dict get $groups $cell] 1] [lindex [dict get $groups $cell] 3]] {
      if {$substitute in $kit_dont_use} {
        fail "the substitute $substitute of $cell is banned or not to be used"
      }
    }
  }
}
if {![info exists kit_strong_group_slack]} {
  set kit_strong_group_slack 0.2
}

# PINS OF A NET
# A net keeps its wires only if its pins, their cells and their places are unchanged.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $pins
}

# DRIVERS OVER THEIR LIMITS
# repair_design sees the wires of a routed net only as estimates, so the driver of each net that
# the extracted timing finds over a capacitance or slew limit is given the next drive of its kind.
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
    # The timer prints a name without the escapes that the database keeps before brackets that
    # are not a bus index, so both spellings are tried.
    set name [string map {\\ ""} [string range $pin_name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      fail "no instance for the pin $pin_name over its $section limit"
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
proc size_up_drivers {} {
  global kit_dont_use
  set sized 0
  foreach driver [over_limit_drivers] {
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
      continue
    }
    foreach larger {2 4 8 16} {
      set candidate $stem$larger
      if {$larger <= $drive || $candidate in $kit_dont_use || [[ord::get_db] findMaster $candidate] eq "NULL"} {
        continue
      }
      puts "kit ECO: [$driver getName] from $master to $candidate"
      replace_cell [$driver getName] $candidate
      incr sized
      break
    }
  }
  return $sized
}

# LOADS OFF THE WORST PATHS
# On the routed top, repair_timing cannot buffer (RSZ-0074, no global route for the net), and the split
# gates load each of their inputs twice: the top's last miss ran from a register that drove 0.117 pF in
# 0.644 ns. A driver on one of the worst paths with four loads or more therefore gets a drive-8 buffer
# in front of those of its loads whose setup slack exceeds the path's by 0.3 ns.
proc isolate_loads {margin} {
  global round
  # The paths are read out first, since an inserted buffer invalidates the timer's paths.
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $margin] {
    set path_slack [expr {[$path_end slack] * 1e9}]
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if {[$pin is_driver] && ![$pin is_top_level_port] && ![dict exists $drivers $pin_name]} {
        dict set drivers $pin_name $path_slack
      }
    }
  }
  set buffered 0
  dict for {pin_name path_slack} $drivers {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] < 4} {
      continue
    }
    set far {}
    foreach load $loads {
      if {[get_property $load slack_max] > $path_slack + 0.3} {
        lappend far $load
      }
    }
    if {[llength $far] < 2 || [llength $far] == [llength $loads]} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $far \
      -buffer_name kit_isolate_${round}_$buffered -net_name kit_isolate_net_${round}_$buffered
    incr buffered
  }
  puts "drivers given a buffer for their loads off the worst paths: $buffered, setup [format %.3f [sta::worst_slack -max]]"
}

# CAPTURE CLOCKS
# On run H's top the kit ECO stopped 0.07 ns short at two operand registers of the filter, whose clock
# arrives 0.8 ns before that of the register launching their worst path, while their own outputs have
# 2 ns of setup slack (record 19). On run R's top the miss was 0.24 ns in the filter's stage 8, whose
# registers' outputs fail by 0.06 ns into stage 9, while stage 9's registers have 2 ns after them. So
# from round 2, in passes, a register below the setup margin gets one more buffer in front of its clock
# pin when its outputs keep more setup slack than its data input has, by the step, and its scan input
# keeps kit_lag_room of setup slack (flow/kit_lag.tcl). Stage 9's registers then take steps first,
# and stage 8's follow as their outputs gain slack. Stage 9's registers have only 0.27 to 0.34 ns of
# hold slack, so a step may take a data input's hold slack down to -0.1 ns, and the hold repair that
# follows restores the margin with buffers on the short paths.
if {![info exists kit_lag_room]} {
  set kit_lag_room 0.2
}
set kit_lag_hold_room -0.1
if {![info exists kit_lag_buffer]} {
  set kit_lag_buffer sg13g2_buf_4
}
# One drive-4 buffer delayed a filter register's clock by 0.12 to 0.15 ns at the slow corner (run R).
set kit_lag_step 0.13
set kit_lag_passes 8
source flow/kit_lag.tcl

# PINS BEFORE THE CHANGES
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set frozen_masters [dict create]
foreach inst [$block getInsts] {
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# REPLACEMENTS
if {$round == 1} {
  set swapped 0
  set split 0
  set strong 0
  # The slack at each XOR2 and XNOR2 output is read on the updated RC before any change.
  set group_slack [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $group_cells $master]} {
      set output [lindex [dict get $group_cells $master] 0]
      dict set group_slack [$inst getName] [get_property [get_pins [$inst getName]/$output] slack_max]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $kit_banned_cells} {
      continue
    }
    if {[dict exists $swaps $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swaps $master]]
      incr swapped
    } else {
      set slack [dict get $group_slack [$inst getName]]
      if {$slack ne "INF" && $slack < $kit_strong_group_slack} {
        split_gate $inst $split $strong_group_cells
        incr strong
      } else {
        split_gate $inst $split $group_cells
      }
      incr split
    }
  }
  puts "banned instances swapped: $swapped, split into groups: $split, of which at drive 2 below $kit_strong_group_slack ns of setup slack: $strong"
  add_delay_column swapped
}

# GROUPS ON THE WORST PATHS
# Round 1 builds a group at drive 2 where the gate had less than kit_strong_group_slack of setup
# slack, read on the frozen database. The repairs of later rounds can leave a drive-1 group on the
# worst paths: on run F's top the last miss ran through XNOR2 groups whose O21AI (drive 1 only)
# drove five loads in 0.365 ns (record 17). From round 2, each drive-1 group whose output has less
# than the setup margin of slack is built again in its drive-2 form.
proc strengthen_groups {margin} {
  global block round group_cells strong_group_cells
  set db [ord::get_db]
  set weak {}
  foreach inst [$block getInsts] {
    if {![regexp {^(kit_(xor2|xnor2)_.+)_b$} [$inst getName] -> stem kind]} {
      continue
    }
    set banned sg13g2_${kind}_1
    lassign [dict get $group_cells $banned] output first first_output second mapping second_output
    if {[[$inst getMaster] getName] ne $second} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$second_output] slack_max]
    if {$slack ne "INF" && $slack < $margin} {
      lappend weak [list $stem $banned]
    }
  }
  set rebuilt 0
  foreach entry $weak {
    lassign $entry stem banned
    lassign [dict get $group_cells $banned] output first first_output second mapping second_output
    set first_inst [$block findInst ${stem}_a]
    set second_inst [$block findInst ${stem}_b]
    set inner [[$first_inst findITerm $first_output] getNet]
    set output_net [[$second_inst findITerm $second_output] getNet]
    set nets [dict create A [[$first_inst findITerm A] getNet] B [[$first_inst findITerm B] getNet]]
    # The group is put back as its banned gate at the first cell's place, which split_gate then
    # builds in the drive-2 form.
    set gate [odb::dbInst_create $block [$db findMaster $banned] ${stem}_gate]
    $gate setOrient [$first_inst getOrient]
    $gate setLocation {*}[$first_inst getLocation]
    $gate setPlacementStatus PLACED
    odb::dbInst_destroy $first_inst
    odb::dbInst_destroy $second_inst
    odb::dbNet_destroy $inner
    [$gate findITerm A] connect [dict get $nets A]
    [$gate findITerm B] connect [dict get $nets B]
    if {$output_net ne "NULL"} {
      [$gate findITerm $output] connect $output_net
    }
    split_gate $gate r${round}_$rebuilt $strong_group_cells
    incr rebuilt
  }
  puts "drive-1 groups below [format %.3f $margin] ns of setup slack built again at drive 2: $rebuilt,\
    setup [format %.3f [sta::worst_slack -max]]"
}
if {$round > 1} {
  strengthen_groups $eco_setup_margin
}

# PARTITION CLOCK PINS
# On the updated kit run S's partition clk pins took the clock 0.07 to 0.11 ns later than on the
# frozen design, and the partition's own tree grew by 0.057 ns, while the mean of the top's
# registers moved 0.083 ns. Every round therefore sets the pins again against the ECO's views, as
# the frozen ECO does against the frozen ones (flow/clock_pins.tcl).
set pin_tolerance 0.03
set pin_allowance 0.06
source flow/clock_pins.tcl
lassign [balance_partition_pins [partition_clock_offsets 7_abstract] $pin_tolerance 7_abstract kit$round] \
  pin_buffers pin_resized
puts "partition clock pins: $pin_buffers buffers added, $pin_resized buffers resized"

# REPAIRS
repair_design -slew_margin 10 -cap_margin 10
puts "drivers sized up: [size_up_drivers]"
# Buffer removal on the routed top stopped the repair with GRT-0703 (no routed segment at a pin),
# in the frozen ECO (review F11) and in round 2 of this stage on run F's top (record 17), so the
# setup repair neither swaps pins nor removes buffers. The pin swaps of its last pass are skipped
# too: a swapped net is estimated from the placement at about half its extracted capacitance, and
# round 4 on run R's top ended its repair at +0.051 ns by estimate and -0.241 ns once extracted.
if {[worst $start setup] < $eco_setup_margin || $round == 1} {
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin -sequence \
    [join [lsearch -all -inline -not -regexp [split $setup_repair_sequence ,] {^(swap|unbuffer)$}] ,]
}
if {[sta::worst_slack -max] < $eco_setup_margin} {
  isolate_loads $eco_setup_margin
}
if {$round > 1 && [sta::worst_slack -max] < $eco_setup_margin} {
  balance_register_clocks $eco_setup_margin $kit_lag_hold_room $kit_lag_room $kit_lag_step $kit_lag_buffer kit_lag $kit_lag_passes
}
# One hold repair can stop with endpoints left (RSZ-0064), and a second pass has closed them.
for {set pass 1} {$pass <= 3 && [sta::worst_slack -min] < $eco_hold_margin} {incr pass} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}
if {$round == 1} {
  add_delay_column repaired
}

# LEGALIZATION
# Only new and resized cells may move, so every unchanged cell is locked while the placer runs.
# The frozen placement padded every cell by a site on each side, which leaves gaps of two free
# sites, so the ECO legalizes without padding: a drive-2 swap then fits in its old place and a
# new buffer finds a gap nearby.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_masters $name] && [dict get $frozen_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/7_kit_check_placement.rpt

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
puts "nets rerouted in round $round: $changed"
global_route -end_incremental

# DETAILED ROUTE
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/7_kit_drc.rpt -save_guide_updates -verbose 1
set violations [check_antennas -report_file $reports/7_kit_antennas.rpt]
for {set antenna_round 1} {$violations && $antenna_round <= 3} {incr antenna_round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/7_kit_drc.rpt -save_guide_updates -verbose 1
  set violations [check_antennas -report_file $reports/7_kit_antennas.rpt]
}
global_connect
check_supply_connections $block
set markers 0
if {[file exists $reports/7_kit_drc.rpt]} {
  set handle [open $reports/7_kit_drc.rpt]
  set markers [regexp -all {violation type:} [read $handle]]
  close $handle
}

# DATABASE, NETLIST AND CONSTRAINTS
write_db $build/7_kit_$round.odb
write_def $build/7_kit_$round.def
write_verilog $build/7_kit_$round.v
write_sdc $build/7_kit_$round.sdc

# EXTRACTION
extract_by_corner $build/7_kit_$round
set after [figures]
set pins_off 0
dict for {name early} [partition_clock_offsets 7_abstract] {
  puts "$name: clk pin [format %.3f $early] ns early after round $round"
  if {abs($early) > $pin_allowance} {
    incr pins_off
  }
}
dict set after pins_off $pins_off
dict set after nets_rerouted $changed
dict set after router_violations $markers
dict set after antenna_violations $violations
write_reports round$round $after
puts "kit ECO round $round: $after"

# LAST ROUND
# The round is the last when its extraction meets every margin, or at the level's number of rounds.
# A later round can undo an earlier one's gain, since the repairs judge on estimates (record 13), so
# at the last round the stage keeps the clean round (no banned instance, electrical miss, clk pin off
# its aim, router or antenna violation) with the best worst slack of setup and hold; with no clean
# round it keeps the last, whose misses then stand in the summary. The kept round's files take the
# stage's names.
set needed [expr {[worst $after setup] < $eco_setup_margin || [worst $after hold] < $eco_hold_margin
  || [worst $after electrical] + $violations + $markers + [dict get $after banned] + $pins_off > 0}]
if {$needed && $round < $kit_rounds} {
  exit
}
proc round_figures {round} {
  global reports
  set handle [open $reports/7_kit_round${round}_figures.txt]
  set result [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set result [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $result
}
set kept $round
if {$needed} {
  set best_score ""
  for {set previous 1} {$previous <= $round} {incr previous} {
    set figures_previous [round_figures $previous]
    if {[worst $figures_previous electrical] + [dict get $figures_previous antenna_violations]
        + [dict get $figures_previous router_violations] + [dict get $figures_previous banned]
        + [dict get $figures_previous pins_off] > 0} {
      continue
    }
    set score [expr {min([worst $figures_previous setup], [worst $figures_previous hold])}]
    puts "kit ECO: round $previous is clean, worst slack [format %.3f $score] ns"
    if {$best_score eq "" || $score > $best_score} {
      set best_score $score
      set kept $previous
    }
  }
}
puts "kit ECO: the stage keeps round $kept of $round"
if {$kept == $round} {
  add_delay_column final
} else {
  add_delay_column "last_round"
  set after [round_figures $kept]
}
foreach extension {odb def v sdc spef} {
  file copy -force $build/7_kit_$kept.$extension $build/7_kit.$extension
}
foreach corner {slow typ fast} {
  file copy -force $build/7_kit_${kept}_$corner.spef $build/7_kit_$corner.spef
}
set rerouted 0
for {set previous 1} {$previous <= $kept} {incr previous} {
  incr rerouted [dict get [round_figures $previous] nets_rerouted]
}
set summary [list kit_rounds $round kit_final_round $kept kit_nets_rerouted $rerouted]
dict for {name value} $after {
  if {$name ne "nets_rerouted"} {
    lappend summary $name $value
  }
}
write_summary $reports/7_kit_summary.txt $summary
if {[dict get $after banned]} {
  fail "[dict get $after banned] banned instances are left"
}
