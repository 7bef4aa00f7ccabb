# WIRE PARASITICS BY CORNER
# Sign-off extracts the slow corner with 12% more capacitance than the platform's nominal rules
# and the fast corner with 12% less, so each corner's estimates are scaled the same way.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
source $platform/setRC.tcl
set handle [open $platform/setRC.tcl]
set rc_lines [split [read $handle] "\n"]
close $handle
foreach corner $corners {
  set scale $capacitance_scale($corner)
  foreach line $rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# EXTRACTION BY CORNER
# The nominal SPEF goes to PREFIX.spef and each corner's scaled copy to PREFIX_CORNER.spef,
# which the timer then reads for that corner.
proc extract_by_corner {prefix} {
  global corners capacitance_scale platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $prefix.spef
  set handle [open $prefix.spef]
  set nominal [read $handle]
  close $handle
  foreach corner {slow typ fast} {
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $capacitance_scale($corner) PF"]
    close $handle
  }
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
