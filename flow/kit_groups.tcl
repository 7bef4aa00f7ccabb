# XOR2 and XNOR2 have no drive above 1, so each becomes a two-input gate whose output feeds the
# complex gate's third input: A ^ B = !((A * B) + !(A + B)) and !(A ^ B) = !((A + B) * !(A * B)).
# A group is the banned cell's output pin, the first cell and its output, the second cell with the
# source of each input, and its output.
set group_cells {
  sg13g2_xor2_1 {X sg13g2_nor2_1 Y sg13g2_a21oi_1 {A1 A A2 B B1 first} Y}
  sg13g2_xnor2_1 {Y sg13g2_nand2_1 Y sg13g2_o21ai_1 {A1 A A2 B B1 first} Y}
}

# On a path with little setup slack, the XNOR2 group's O21AI, which the kit has only at drive 1, is
# slow into several loads (0.353 ns into four in record 13). There !(A ^ B) = (A * B) + !(A + B) is
# built as NOR2 into the B1 input of A21O at drive 2, and A ^ B as NOR2 into A21OI at drive 2.
set strong_group_cells {
  sg13g2_xor2_1 {X sg13g2_nor2_1 Y sg13g2_a21oi_2 {A1 A A2 B B1 first} Y}
  sg13g2_xnor2_1 {Y sg13g2_nor2_1 Y sg13g2_a21o_2 {A1 A A2 B B1 first} X}
}

proc liberty_value {cell pin values} {
  set pins [get_lib_pins -quiet */$cell/$pin]
  if {![llength $pins] || [set function [[lindex $pins 0] function]] eq ""} {
    fail "Liberty gives no function for $cell/$pin"
  }
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  regsub -all {\m([A-Z]\w*)\M} $expression {[dict get $values \1]} expression
  expr [subst $expression]
}

# Each group is checked against the Liberty functions of its cells on every input pair.
proc check_groups {groups} {
  dict for {banned group} $groups {
    lassign $group output first first_output second mapping second_output
    foreach a {0 1} {
      foreach b {0 1} {
        set inputs [dict create A $a B $b]
        set expected [liberty_value $banned $output $inputs]
        set first_value [liberty_value $first $first_output $inputs]
        set second_inputs {}
        foreach {pin source} $mapping {
          dict set second_inputs $pin [expr {$source eq "first" ? $first_value : [dict get $inputs $source]}]
        }
        if {[liberty_value $second $second_output $second_inputs] != $expected} {
          fail "$first and $second do not give $banned at A=$a B=$b"
        }
      }
    }
    puts "$banned: $first and $second agree on every input pair"
  }
}
