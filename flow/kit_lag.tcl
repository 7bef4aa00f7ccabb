proc balance_register_clocks {margin hold_room scan_room step buffer_master prefix max_passes} {
  global block round
  set total 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    # Registers first, then their slacks after a full hold search, as in flow/capture_lag.tcl.
    set registers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack -slack_max $margin] {
      set endpoint [$path_end pin]
      if {![$endpoint is_top_level_port]} {
        dict set registers [get_full_name [$endpoint instance]] [$endpoint instance]
      }
    }
    sta::worst_slack -min

    # A register takes one more step of clock delay when its worst output path keeps more setup
    # slack than its data input now has, by the step and 0.01 ns, so that the step raises the worse
    # of the two. Its data input's hold slack less a full step must stay above hold_room, which may
    # be below zero, since the hold repair that follows restores the margin. Its scan input must keep
    # scan_room of setup slack for the hold buffers.
    set groups [dict create]
    dict for {name inst} $registers {
      if {![string match sg13g2_*df* [[[sta::sta_to_db_inst $inst] getMaster] getName]]} {
        continue
      }
      set clock_pin [get_pins -quiet $name/CLK]
      set data_pin [get_pins -quiet $name/D]
      if {![llength $clock_pin] || ![llength $data_pin]} {
        continue
      }
      set data_slack [get_property $data_pin slack_max]
      if {$data_slack eq "INF" || $data_slack >= $margin} {
        continue
      }
      set output_slack INF
      foreach output [get_pins -quiet [list $name/Q $name/Q_N]] {
        set slack [get_property $output slack_max]
        if {$slack ne "INF" && ($output_slack eq "INF" || $slack < $output_slack)} {
          set output_slack $slack
        }
      }
      if {$output_slack ne "INF" && $output_slack - $step <= $data_slack + 0.01} {
        continue
      }
      set hold_slack [get_property $data_pin slack_min]
      if {$hold_slack ne "INF" && $hold_slack - $step < $hold_room} {
        continue
      }
      set scan_pin [get_pins -quiet $name/SCD]
      if {[llength $scan_pin]} {
        set scan_slack [get_property $scan_pin slack_max]
        if {$scan_slack ne "INF" && $scan_slack < $scan_room} {
          continue
        }
      }
      dict set groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
    }

    set lagged 0
    dict for {net_name pins} $groups {
      insert_buffer -buffer_cell $buffer_master -net [get_nets $net_name] -load_pins [get_pins [dict keys $pins]] \
        -buffer_name ${prefix}_${round}_${pass}_$lagged -net_name ${prefix}_net_${round}_${pass}_$lagged
      incr lagged
    }
    foreach inst [$block getInsts] {
      if {[string match ${prefix}_${round}_${pass}_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
      }
    }
    incr total $lagged
    puts "clock balance pass $pass: $lagged clock nets given a step of delay, setup [format %.3f [sta::worst_slack -max]]"
    if {!$lagged} {
      break
    }
  }
  return $total
}
