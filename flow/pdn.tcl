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
