# PARTITION INSERTION
# The abstract gives both means for a range of transitions at the pin, and the pin's own
# transition picks them by linear interpolation. Beyond the table the last step's slope carries on:
# once the first partition pin of a leaf shared by two was buffered, the placement estimate of the
# leaf's changed net put the other pin at 0.526 ns, past the table's 0.4 ns, where its extracted
# transition had been 0.334 ns.
proc partition_insertion {path transition} {
  set handle [open $path]
  set table {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 3} {
      close $handle
      error "$path: '$line' is not a line of transition, register mean and port-register mean"
    }
    lappend table [lindex $line 0] [expr {([lindex $line 1] + [lindex $line 2]) / 2.0}]
  }
  close $handle
  if {[llength $table] < 4} {
    error "$path holds no table of transitions and insertion delays"
  }
  set transition [expr {max($transition, [lindex $table 0])}]
  foreach {slew_a delay_a} [lrange $table 0 end-2] {slew_b delay_b} [lrange $table 2 end] {
    if {$slew_b eq ""} {
      break
    }
    if {$transition <= $slew_b} {
      break
    }
  }
  expr {$delay_a + ($delay_b - $delay_a) * ($transition - $slew_a) / ($slew_b - $slew_a)}
}

# OFFSETS
# How early each partition's clk pin gets the clock against its aim, at the slow corner, with the
# insertion tables of the views in build/PARTITION/ABSTRACT. A negative offset is a late pin.
proc partition_clock_offsets {abstract} {
  global blocks block
  set offsets {}
  if {![llength $blocks]} {
    return $offsets
  }
  sta::worst_slack -max
  set top_mean [mean_clock_arrival clk slow]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set insertion [partition_insertion build/$master/$abstract/${master}_slow.insertion \
      [get_property $pin slew_max_rise]]
    set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow] * 1e9}]
    dict set offsets [$inst getName] [expr {$top_mean - $insertion - $arrival}]
  }
  return $offsets
}

# PIN BUFFERS
proc add_pin_buffer {name master location tag} {
  global block
  set clock_iterm [[$block findInst $name] findITerm clk]
  insert_buffer -buffer_cell $master -load_pins [get_pins $name/clk] -location $location \
    -buffer_name clkbuf_pin_$tag -net_name clknet_pin_$tag
  [$clock_iterm getNet] setSigType CLOCK
  # The tool appends a number to the names, so the buffer is found as the pin's driver.
  return [[[$clock_iterm getNet] getFirstOutput] getInst]
}
proc remove_pin_buffer {name buffer} {
  global block
  set clock_iterm [[$block findInst $name] findITerm clk]
  set output [[$buffer findITerm X] getNet]
  $clock_iterm disconnect
  $clock_iterm connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
proc pin_buffer_chain {name} {
  global block
  set chain {}
  set iterm [[$block findInst $name] findITerm clk]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_pin_* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $chain
}

# BALANCE
# An early pin gets buffers in front of it. The pin takes 0.15 pF, so a drive-8 buffer adds about
# 90 ps at the slow corner, and each step tries the drive-4, drive-8 and drive-16 buffers. A late
# pin gets a stronger or weaker master on one of its pin buffers: on the buffer that drives the pin
# a drive-8 in place of a drive-4 takes off about 0.14 ns, partly through the faster edge at the
# partition's own tree, and on a buffer further up about 20 ps. Each step keeps the candidate that
# leaves the pin nearest its aim, and only if it is nearer than before. The candidates are judged
# on estimated wires, so every round sets the pins again from its fresh extraction. Returns the
# number of buffers added and of masters changed.
proc balance_partition_pins {offsets tolerance abstract tag} {
  global block
  set added 0
  set resized 0
  set dbu [$block getDbUnitsPerMicron]
  set masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  dict for {name early} $offsets {
    set clock_iterm [[$block findInst $name] findITerm clk]
    set pin_box [$clock_iterm getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    while {abs($early) > $tolerance} {
      set best ""
      set best_offset $early
      if {$early > 0} {
        foreach master $masters {
          set buffer [add_pin_buffer $name $master $location ${tag}_${added}_try]
          set later [dict get [partition_clock_offsets $abstract] $name]
          remove_pin_buffer $name $buffer
          puts "$name: with $master the clk pin would be [format %.3f $later] ns early"
          if {abs($later) < abs($best_offset)} {
            set best [list add $master]
            set best_offset $later
          }
        }
      } else {
        foreach buffer [pin_buffer_chain $name] {
          set buffer_name [$buffer getName]
          set current [[$buffer getMaster] getName]
          foreach master $masters {
            if {$master eq $current} {
              continue
            }
            replace_cell $buffer_name $master
            set later [dict get [partition_clock_offsets $abstract] $name]
            replace_cell $buffer_name $current
            puts "$name: with $buffer_name as $master the clk pin would be [format %.3f $later] ns early"
            if {abs($later) < abs($best_offset)} {
              set best [list resize $buffer_name $master]
              set best_offset $later
            }
          }
        }
      }
      if {$best eq ""} {
        break
      }
      if {[lindex $best 0] eq "add"} {
        add_pin_buffer $name [lindex $best 1] $location ${tag}_$added
        incr added
      } else {
        replace_cell [lindex $best 1] [lindex $best 2]
        incr resized
      }
      set early [dict get [partition_clock_offsets $abstract] $name]
    }
    puts "$name: clk pin [format %.3f $early] ns early after the buffers"
  }
  list $added $resized
}
