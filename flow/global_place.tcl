source flow/load.tcl

read_db $build/3_pdn.odb
read_checked_sdc $sdc_file $build/logs/4_1_sdc.log
check_constrained $build/reports/4_1_check_setup.txt $unconstrained_allowed

# TIMING SETUP
source flow/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left $place_padding -pad_right $place_padding
# MEMORY READ REGISTERS
# Each memory output's register stands right below its pin, so that the memory drives a short
# wire. Buffers that timing-driven placement put on these nets go first.
if {[info exists read_register_macros]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set memories {}
  foreach inst [$block getInsts] {
    if {[string match $read_register_macros [[$inst getMaster] getName]]} {
      lappend memories $inst
    }
  }
  # The buffers are taken out in the database, since remove_buffers strips every buffer of the
  # design when one of its names does not match.
  set removed 0
  set buffers {{}}
  for {set round 0} {[llength $buffers] && $round < 10} {incr round} {
    set buffers {}
    foreach memory $memories {
      foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {$cell ne $memory && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
            lappend buffers [list $cell $net]
          }
        }
      }
    }
    foreach pair $buffers {
      lassign $pair buffer input
      set output [[$buffer findITerm X] getNet]
      if {[llength [$output getBTerms]]} {
        continue
      }
      foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "removed $removed buffers on memory outputs"
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach memory $memories {
    set register_y [expr {[[$memory getBBox] yMin] - round($macro_halo * $dbu) - $row_height}]
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      foreach load [$net getITerms] {
        set register [$load getInst]
        if {$register ne $memory && [[$register getMaster] isSequential]} {
          $register setLocation $pin_x $register_y
          incr moved
        }
      }
    }
  }
  puts "placed $moved memory read registers below their pins"
}

write_db $build/4_1_global.odb
