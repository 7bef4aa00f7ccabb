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
