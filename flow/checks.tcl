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
