proc lag_capture_clocks {margin room buffer_master prefix} {
  global block round
  # The registers are read out first, and their slacks after a full hold search: asked inside the
  # loop over paths, the timer stopped on a failed vector index.
  set registers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $margin] {
    set endpoint [$path_end pin]
    if {![$endpoint is_top_level_port]} {
      dict set registers [get_full_name [$endpoint instance]] [$endpoint instance]
    }
  }
  sta::worst_slack -min
  set groups [dict create]
  dict for {name inst} $registers {
    if {![string match sg13g2_*df* [[[sta::sta_to_db_inst $inst] getMaster] getName]]} {
      continue
    }
    set clock_pin [get_pins -quiet $name/CLK]
    if {![llength $clock_pin]} {
      continue
    }
    set room_left 1
    foreach output [get_pins -quiet [list $name/Q $name/Q_N]] {
      set slack [get_property $output slack_max]
      if {$slack ne "INF" && $slack < $room} {
        set room_left 0
      }
    }
    # The scan input's hold is left to the hold repair that follows, since a scan path has several
    # nanoseconds of setup slack to give. Judged at 0.2 ns it blocked the top's kit ECO of run M at
    # -0.115 ns, with 0.18 to 0.20 ns of hold at the scan inputs of the filter's operand registers.
    foreach {pin slack_kind} [list $name/D slack_min $name/SCD slack_max] {
      foreach input [get_pins -quiet $pin] {
        set slack [get_property $input $slack_kind]
        if {$slack ne "INF" && $slack < $room} {
          set room_left 0
        }
      }
    }
    if {$room_left} {
      dict set groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
    }
  }
  set lagged 0
  dict for {net_name pins} $groups {
    insert_buffer -buffer_cell $buffer_master -net [get_nets $net_name] -load_pins [get_pins [dict keys $pins]] \
      -buffer_name ${prefix}_${round}_$lagged -net_name ${prefix}_net_${round}_$lagged
    incr lagged
  }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_${round}_* [$inst getName]]} {
      [[$inst findITerm X] getNet] setSigType CLOCK
    }
  }
  puts "clock nets given a lag buffer for their registers below the margin: $lagged,\
    setup [format %.3f [sta::worst_slack -max]]"
}
