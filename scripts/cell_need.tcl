# FLAT SESSION
source scripts/flat_timing.tcl

# BUFFERS AND DELAY CELLS
set scene [sta::cmd_scene]
proc leaf_loads {net} {
  set count 0
  if {$net in {"" NULL}} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      incr count
    }
  }
  return $count
}
proc net_cap {net} {
  global scene
  if {$net in {"" NULL}} {
    return 0
  }
  format %.5f [expr {[$net capacitance $scene max] * 1e12}]
}
set handle [open $out_dir/cells.tsv w]
puts $handle [join {instance cell slack_min_rise slack_min_fall slack_max delay_min_rise delay_min_fall \
  delay_max_rise delay_max_fall input_driver input_driver_cell input_loads output_loads input_cap_pf \
  output_cap_pf pin_cap_pf} \t]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_dlygate*"] {
  set name [get_full_name $cell]
  set input [get_pins $name/A]
  set output [get_pins $name/X]
  set edge [lindex [get_timing_edges -from $input -to $output] 0]
  set delays [lmap property {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
    format %.4f [get_property $edge $property]
  }]
  set slacks [lmap property {slack_min_rise slack_min_fall slack_max} {
    set value [get_property $output $property]
    expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.4f $value] : "inf"}
  }]

  # NETS ON BOTH SIDES
  set input_net [get_nets -quiet -of_objects $input]
  set output_net [get_nets -quiet -of_objects $output]
  set driver_pins {}
  if {$input_net ni {"" NULL}} {
    set driver_pins [get_pins -quiet -of_objects $input_net -filter "direction == output"]
  }
  set driver_pins [lsearch -all -inline -not [lmap pin $driver_pins {
    expr {[get_property $pin is_hierarchical] ? "" : $pin}
  }] {}]
  if {[llength $driver_pins]} {
    set driver [get_full_name [lindex $driver_pins 0]]
    set driver_cell [get_property [[lindex $driver_pins 0] instance] ref_name]
  } else {
    set driver port
    set driver_cell port
  }
  set input_loads [leaf_loads $input_net]
  set output_loads [leaf_loads $output_net]
  set input_cap [net_cap $input_net]
  set output_cap [net_cap $output_net]
  if {[catch {format %.5f [expr {[[$input liberty_port] capacitance NULL max] * 1e12}]} pin_cap]} { set pin_cap nan }
  puts $handle [join [list $name [get_property $cell ref_name] {*}$slacks {*}$delays $driver $driver_cell \
    $input_loads $output_loads $input_cap $output_cap $pin_cap] \t]
}
close $handle
puts "CELL NEED DONE"
