set started [clock seconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set partition $::env(PARTITION)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# INPUT FILES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set stage $::env(STAGE)
set top_netlist $::env(TOP_DIR)/$stage.v
set partition_netlist $::env(PARTITION_DIR)/$stage.v
set top_spef $::env(TOP_DIR)/${stage}_$corner.spef
set partition_spef $::env(PARTITION_DIR)/${stage}_$corner.spef
set sdc_file $::env(SDC_FILE)

foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc_file] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

set netlists [exec cat $top_netlist $partition_netlist]
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlists]]
set libraries [list $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib]
foreach sram $srams {
  lappend libraries $sram_views/lib/${sram}_$sram_corner($corner).lib
}

# LOAD
# Every message of the loading steps is captured, since OpenSTA reports a netlist and SPEF that
# disagree only by warnings.
sta::redirect_string_begin
set load_failed [catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -no_black_boxes $top
} load_error]
set load_messages [sta::redirect_string_end]
puts -nonewline $load_messages
if {$load_failed} {
  error "loading stopped: $load_error"
}
if {[regexp -line {^Warning.*$} $load_messages warning]} {
  error "loading gave a warning: $warning"
}

set channels [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {[llength $channels] != 4} {
  error "the top holds [llength $channels] instances of $partition, not 4"
}
foreach channel $channels {
  if {![get_property [get_cells $channel] is_hierarchical]} {
    error "$channel is not linked to the netlist of $partition"
  }
}
puts "linked $top with $partition as [join $channels {, }], [llength [sta::network_leaf_instances]] leaf instances"

# PARASITICS
proc read_parasitics {} {
  global top_spef partition_spef channels
  sta::redirect_string_begin
  set failed [catch {
    read_spef $top_spef
    foreach channel $channels {
      read_spef -path $channel $partition_spef
    }
  } message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "reading parasitics stopped: $message"
  }
  if {[regexp -line {^Warning.*$} $messages warning]} {
    error "the parasitics do not match the netlist: $warning"
  }
}

read_parasitics

# Drivers without a load (spare outputs, clock load cells) have no net in the SPEF, so only a
# driver with a load must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "parasitics partly missing: $annotation"
}
set unloaded 0
set missing {}
foreach name [regexp -all -line -inline {^ +\S+$} $annotation] {
  set name [string trim $name]
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  set loads {}
  if {$net ni {"" NULL}} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, for example [lindex $missing 0]"
}
puts "parasitics annotated on every loaded driver ($unloaded drivers without load left out)"

# CONSTRAINTS
# Read flat, the SDC's mean clock arrival takes in the partitions' registers as well as the top's.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch { read_sdc $sdc_file } sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error "reading $sdc_file stopped: $sdc_error"
}
# Clocks clk and host_clk are asynchronous and share no period, and every crossing has a bound,
# so the timer's note on that (1010) is no fault and is left out of every search.
set sdc_warnings [lsearch -all -inline -not [regexp -all -line -inline {^Warning.*$} $sdc_messages] {Warning 1010:*}]
if {[llength $sdc_warnings]} {
  error "reading $sdc_file gave a warning: [lindex $sdc_warnings 0]"
}
suppress_msg 1010
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's arrival queries fix each net's reduced model before set_load, so the parasitics are
# read once more for the output loads to count.
read_parasitics

# SLACK
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]

proc path_text {end} {
  format "%s -> %s" [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set setup_path [path_text [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]]
set hold_path [path_text [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]]

set report $out_dir/timing.rpt
set handle [open $report w]
puts $handle "Flat timing of $top, mode $mode, corner $corner"
puts $handle "Setup worst slack [format %.3f $setup_worst] ns, total negative slack [format %.3f $setup_total] ns"
puts $handle "Hold worst slack [format %.3f $hold_worst] ns, total negative slack [format %.3f $hold_total] ns"
foreach label [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $label ,] clock pin
  puts $handle "Port budgets of $clock count from $pin"
}
puts $handle ""
close $handle
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end \
  -digits 3 >> $report
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end \
  -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report

# HIERARCHY CROSSINGS
set crossing_report $out_dir/crossings.rpt
set handle [open $crossing_report w]
puts $handle [format "%-12s %-8s %-6s %9s  %s" Instance Crossing Check "Slack" Path]
set into_pins {}
set out_of_pins {}
foreach channel $channels {
  set inputs [lsearch -all -inline -not [lmap pin [get_pins -filter "direction == input" $channel/*] { get_full_name $pin }] $channel/clk]
  set outputs [lmap pin [get_pins -filter "direction == output" $channel/*] { get_full_name $pin }]
  lappend into_pins {*}$inputs
  lappend out_of_pins {*}$outputs
  foreach {crossing pins} [list into $inputs out_of $outputs] {
    foreach {check side} {setup max hold min} {
      set end [lindex [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$end eq ""} {
        error "no timed path crosses $channel ($crossing, $check)"
      }
      set slack [get_property $end slack]
      puts $handle [format "%-12s %-8s %-6s %9.3f  %s" $channel $crossing $check $slack [path_text $end]]
      if {![info exists crossing_worst($crossing,$check)] || $slack < $crossing_worst($crossing,$check)} {
        set crossing_worst($crossing,$check) $slack
      }
    }
  }
}
puts $handle ""
close $handle
foreach {crossing pins} [list into $into_pins out_of $out_of_pins] {
  foreach side {max min} {
    report_checks -through [get_pins $pins] -path_delay $side -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $crossing_report
  }
}

# CLOCK ARRIVALS
# The mean arrival takes each register's clock pin midway between its early and late arrival, as
# the port budgets of the SDC do.
set handle [open $out_dir/arrivals.tsv w]
puts $handle "clock\tpin\tinstance\tcell\tarrival_ns"
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set instance [$pin instance]
    puts $handle [join [list $clock [get_full_name $pin] [get_full_name $instance] [get_property $instance ref_name] \
      [format %.6f [expr {[lindex $corners 1] * 1e9}]]] \t]
  }
}
close $handle

# PORT REGISTERS AND CLOCK PINS OF THE PARTITIONS
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set handle [open $out_dir/port_registers.tsv w]
puts $handle "partition\tkind\tname\tarrival_ns"
foreach channel $channels {
  set data_inputs {}
  foreach pin [get_pins -filter "direction == input" $channel/*] {
    if {![regexp {/(clk|rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $pin]]} {
      lappend data_inputs $pin
    }
  }
  set data_outputs {}
  foreach pin [get_pins -filter "direction == output" $channel/*] {
    if {![regexp {/scan_out.*$} [get_full_name $pin]]} {
      lappend data_outputs $pin
    }
  }
  foreach {kind pins} [list capture [get_fanout -from $data_inputs -flat -endpoints_only -trace_arcs timing] \
                            launch [get_fanin -to $data_outputs -flat -startpoints_only -trace_arcs timing]] {
    foreach name [lsort -unique [lmap pin $pins { get_full_name [$pin instance] }]] {
      if {[dict exists $registers $name]} {
        puts $handle [join [list $channel $kind $name {}] \t]
      }
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_nets $channel/clk] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} continue
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    puts $handle [join [list $channel clock_pin [get_full_name $pin] [format %.6f [expr {[lindex $arrival 1] * 1e9}]]] \t]
  }
}
close $handle

# VERDICT
set verdict [expr {$setup_worst < 0 || $hold_worst < 0 ? "FAIL" : "PASS"}]
set figures [lmap value [list $setup_worst $setup_total $hold_worst $hold_total $crossing_worst(into,setup) \
  $crossing_worst(into,hold) $crossing_worst(out_of,setup) $crossing_worst(out_of,hold)] { format %.3f $value }]
set handle [open $out_dir/result.tsv w]
puts $handle [join [list $mode $corner $verdict [expr {[clock seconds] - $started}] {*}$figures $setup_path $hold_path] \t]
close $handle

puts [format "FLAT TIMING %s %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" \
  $verdict $mode $corner $setup_worst $setup_total $hold_worst $hold_total]
if {$verdict ne "PASS"} {
  exit 1
}
