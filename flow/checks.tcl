proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_checked_sdc {path log} {
  if {![file exists $path]} {
    fail "constraints $path not found"
  }
  tee -file $log -quiet [list read_sdc $path]
  set handle [open $log]
  set text [read $handle]
  close $handle
  set misses [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-.*$} $text]
  if {[llength $misses]} {
    puts [join $misses "\n"]
    fail "$path names objects that match nothing or does not read cleanly"
  }
}

proc check_constrained {report {allowed {}}} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set misses {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set known 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set known 1
      }
    }
    if {!$known} {
      lappend misses $name
    }
  }
  if {[llength $misses]} {
    puts [join $lines "\n"]
    fail "[llength $misses] unconstrained endpoints or unclocked registers, see $report"
  }
}

proc check_supply_connections {block} {
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins]} {
    puts [join [lrange $open_pins 0 19] "\n"]
    fail "[llength $open_pins] supply pins are not connected"
  }
}

# CLOCK INSERTION OF A PARTITION
# The mean clock arrival at the registers from the clk pin, which the parent's tree allows for, and
# the mean arrival at the port registers alone (those that capture from a data input or launch to a
# data output, as the flat timing session finds them). Both grow with the transition at the pin,
# which the views leave ideal, so they are written for a range of transitions, one line of
# transition, register mean and port-register mean (ns) each; the parent reads its own transition
# at the pin into this table. Memories are left out of both means, as the sign-off command's mean is.
proc write_insertion_table {path} {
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
  set handle [open $path w]
  foreach transition {0.0 0.05 0.1 0.15 0.2 0.3 0.4} {
    set_input_transition $transition [get_ports clk]
    set mean [mean_clock_arrival clk]
    set arrivals {}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {[dict exists $latencies clk]} {
      dict for {pin corners} [dict get $latencies clk] {
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
          lappend arrivals [expr {[lindex $corners 1] * 1e9}]
        }
      }
    }
    # Before the tree the clock is ideal, and both means are 0.
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
      set port_mean $mean
    } elseif {![llength $arrivals]} {
      close $handle
      fail "no port register of the partition takes the clock clk"
    } else {
      set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    puts $handle "[format %.2f $transition] [format %.4f $mean] [format %.4f $port_mean]"
  }
  close $handle
}
