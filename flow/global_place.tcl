source flow/load.tcl

read_db $build/3_pdn.odb
read_checked_sdc $sdc_file $build/logs/4_1_sdc.log
check_constrained $build/reports/4_1_check_setup.txt $unconstrained_allowed

# TIMING SETUP
source flow/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# PLACEMENT DENSITY
# The density follows the cells' share of the core left free by the macros and their halos, so
# that the cells spread over the whole free core and not only next to the macros.
if {[info exists place_density_margin]} {
  set cell_area 0.0
  set macro_area 0.0
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + double([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo)}]
    } elseif {[$master isCore]} {
      set width [expr {[$master getWidth] + 2 * $place_padding * $site_width}]
      set cell_area [expr {$cell_area + double($width) * [$master getHeight]}]
    }
  }
  set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
  set share [expr {$cell_area / $free_area}]
  set place_density [format %.3f [expr {$share + $place_density_margin}]]
  puts [format "cells with padding take %.1f%% of the free core, so the density is %s" [expr {100 * $share}] $place_density]
}

# PORT REGISTERS
# The register of each listed port is held beside its pin during global placement, so that the
# logic behind it is drawn to the pin's side of the core.
set anchored {}
if {[info exists port_register_ports]} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set listed 0
    foreach pattern $port_register_ports {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set registers {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend registers $inst
      }
    }
    if {![llength $registers]} {
      fail "port $name has no register on its net"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset 1
    foreach register $registers {
      set width [[$register getMaster] getWidth]
      set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x - $width / 2))}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
      if {$pin_y < [$core yMin]} {
        set y [expr {[$core yMin] + $offset * $row_height}]
      } elseif {$pin_y > [$core yMax]} {
        set y [expr {[$core yMax] - ($offset + 1) * $row_height}]
      } else {
        set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
      }
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      lappend anchored $register
      incr offset 2
    }
  }
  puts "held [llength $anchored] port registers beside their pins"
}

# FENCES
# For global placement only, the band below the memories holds the front end, the gate table
# and the match unit, and each channel between memories holds the registers on the pins that
# face it. Each fence also takes the logic whose every load is in it. Spread at the derived
# density without them, logic of the channels and of the band met under the column and
# overflowed there, since no vertical layer crosses a memory.
proc feeds_only_fence {inst} {
  global members visited
  if {[dict exists $visited $inst]} {
    return [dict get $visited $inst]
  }
  dict set visited $inst 1
  set result 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set result 0
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$result == 0 || [$load isOutputSignal]} {
        continue
      }
      set master [$cell getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![dict exists $members $cell])} {
        set result 0
      } elseif {![$master isSequential] && ![feeds_only_fence $cell]} {
        set result 0
      }
    }
  }
  dict set visited $inst $result
  return $result
}

proc make_fence {name box registers} {
  global block core row_height dbu fenced fences members visited
  lassign $box x0 y0 x1 y1
  set y0 [expr {[$core yMin] + ($y0 - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
  set y1 [expr {[$core yMin] + ($y1 - [$core yMin]) / $row_height * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set members [dict create]
  set visited [dict create]
  foreach register $registers {
    if {![dict exists $fenced $register]} {
      dict set members $register 1
    }
  }
  set count [dict size $members]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isSequential] && ![dict exists $members $inst] && ![dict exists $fenced $inst]
        && [feeds_only_fence $inst]} {
      dict set members $inst 1
    }
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [dict keys $members] {
    $group addInst $inst
    dict set fenced $inst 1
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend fences [list $group $region]
  puts [format "fence %s from y = %.2f to %.2f um: %d registers and %d cells in all, %.0f um2" $name \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $count [dict size $members] $area]
}

set fences {}
set fenced [dict create]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Band below the memories
if {[info exists south_band_registers]} {
  set top [$core yMax]
  foreach macro $macros {
    set top [expr {min($top, [[$macro getBBox] yMin] - $halo)}]
  }
  set registers {}
  foreach pattern $south_band_registers {
    set matched 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isCore] && [$master isSequential] && [string match $pattern [$inst getName]]} {
        lappend registers $inst
        incr matched
      }
    }
    if {!$matched} {
      fail "south band register pattern $pattern matches no register"
    }
  }
  make_fence south_band [list [$core xMin] [$core yMin] [$core xMax] $top] $registers
}

# Channels between memories
if {[info exists channel_macros]} {
  set channels [dict create]
  foreach macro $macros {
    if {![string match $channel_macros [[$macro getMaster] getName]]} {
      continue
    }
    set box [$macro getBBox]
    set pin_y 0.0
    set registers {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set pin_y [expr {$pin_y + ([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
      lappend pin_count 1
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
          lappend registers $cell
        }
      }
    }
    set pins_south [expr {$pin_y / [llength $pin_count] < ([$box yMin] + [$box yMax]) / 2.0}]
    unset pin_count
    # The channel runs from the pin edge to the next memory across it
    if {$pins_south} {
      set edge [expr {[$box yMin] - $halo}]
      set across [$core yMin]
      foreach other $macros {
        if {[[$other getBBox] yMax] <= [$box yMin] && [[$other getBBox] xMax] > [$box xMin] && [[$other getBBox] xMin] < [$box xMax]} {
          set across [expr {max($across, [[$other getBBox] yMax] + $halo)}]
        }
      }
      set channel [list [expr {[$box xMin] - $halo}] $across [expr {[$box xMax] + $halo}] $edge]
    } else {
      set edge [expr {[$box yMax] + $halo}]
      set across [$core yMax]
      foreach other $macros {
        if {[[$other getBBox] yMin] >= [$box yMax] && [[$other getBBox] xMax] > [$box xMin] && [[$other getBBox] xMin] < [$box xMax]} {
          set across [expr {min($across, [[$other getBBox] yMin] - $halo)}]
        }
      }
      set channel [list [expr {[$box xMin] - $halo}] $edge [expr {[$box xMax] + $halo}] $across]
    }
    lassign $channel x0 y0 x1 y1
    set channel [list [expr {max($x0, [$core xMin])}] $y0 [expr {min($x1, [$core xMax])}] $y1]
    dict lappend channels $channel {*}$registers
  }
  set index 0
  foreach channel [dict keys $channels] {
    make_fence channel_$index $channel [lsort -unique [dict get $channels $channel]]
    incr index
  }
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left $place_padding -pad_right $place_padding
foreach register $anchored {
  $register setPlacementStatus PLACED
}
foreach fence $fences {
  lassign $fence group region
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
# MEMORY READ REGISTERS
# Each memory output's register stands right below its pin, so that the memory drives a short
# wire. Buffers that timing-driven placement put on these nets go first.
if {[info exists read_register_macros]} {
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
