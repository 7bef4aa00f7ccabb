set level $::env(LEVEL)
set build build/$level
source flow/settings/$level.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supply_connections $block

# MACRO MASTERS
set sram_masters {}
set block_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[string match $sram_pattern [$master getName]]} {
    lappend sram_masters [$master getName]
  } else {
    lappend block_masters [$master getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
set block_masters [lsort -unique $block_masters]

# STRAP OFFSET
# Rows in a gap between two SRAMs side by side reach no other strap, so the TopMetal1 offset is
# moved, by the least amount from the setting, until a VDD and VSS pair stands in every such gap
# with a strap spacing clear of each halo, since pdngen drops a strap that touches a halo.
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set gaps {}
foreach left [$block getInsts] {
  if {![string match $sram_pattern [[$left getMaster] getName]]} {
    continue
  }
  set left_box [$left getBBox]
  foreach right [$block getInsts] {
    set right_box [$right getBBox]
    if {![[$right getMaster] isBlock] || [$right_box xMin] <= [$left_box xMax]
        || [$right_box yMin] >= [$left_box yMax] || [$left_box yMin] >= [$right_box yMax]} {
      continue
    }
    set between 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[[$other getMaster] isBlock] && [$other_box xMin] >= [$left_box xMax] && [$other_box xMax] <= [$right_box xMin]
          && [$other_box yMin] < [$left_box yMax] && [$left_box yMin] < [$other_box yMax]} {
        set between 1
      }
    }
    if {!$between && [$right_box xMin] - [$left_box xMax] < $top1_pitch * $dbu} {
      lappend gaps [list [expr {double([$left_box xMax]) / $dbu + $macro_halo - $core_x}] \
        [expr {double([$right_box xMin]) / $dbu - $macro_halo - $core_x}]]
    }
  }
}
set pair_width [expr {2 * $top1_width + $top1_spacing}]
proc pair_in_gaps {offset} {
  global gaps top1_pitch top1_spacing pair_width
  foreach gap $gaps {
    lassign $gap low high
    set first [expr {$offset + ceil(($low + $top1_spacing - $offset) / $top1_pitch) * $top1_pitch}]
    if {$first + $pair_width + $top1_spacing > $high} {
      return 0
    }
  }
  return 1
}
if {[llength $gaps]} {
  set found 0
  for {set step 0} {$step * 0.04 < $top1_pitch && !$found} {incr step} {
    foreach offset [list [expr {$top1_offset + $step * 0.04}] [expr {$top1_offset - $step * 0.04}]] {
      if {$offset >= 0 && [pair_in_gaps $offset]} {
        set top1_offset [format %.2f $offset]
        set found 1
        break
      }
    }
  }
  if {!$found} {
    fail "no TopMetal1 offset puts a strap pair into every gap between SRAMs"
  }
  puts "TopMetal1 offset $top1_offset serves [llength $gaps] gaps between SRAMs"
}

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset -spacing $top1_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {[info exists bump_pitch]} {
  set core_bottom [lindex $core_area 1]
  set first_offset [expr {$bump_first_row - $core_bottom - $top2_width / 2}]
  add_pdn_stripe -grid core -layer TopMetal2 -nets VDD -width $top2_width -pitch [expr {2 * $bump_pitch}] -offset $first_offset -extend_to_boundary
  add_pdn_stripe -grid core -layer TopMetal2 -nets VSS -width $top2_width -pitch [expr {2 * $bump_pitch}] -offset [expr {$first_offset + $bump_pitch}] -extend_to_boundary
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
if {[llength $sram_masters]} {
  define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset -spacing $sram_strap_spacing
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# PARTITION GRID
# A partition's supply pins are its TopMetal1 straps, which the TopMetal2 straps join from above.
if {[llength $block_masters]} {
  define_pdn_grid -name partition -macro -cells $block_masters -voltage_domains CORE -halo $macro_halo
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

pdngen

# CHECKS
global_connect
check_supply_connections $block
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/3_pdn_$net.rpt} result] || !$result} {
    fail "the $net grid does not reach every supply pin, see $build/reports/3_pdn_$net.rpt"
  }
}

write_db $build/3_pdn.odb
