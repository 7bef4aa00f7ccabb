source flow/load.tcl

# LIBRARIES AND NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_views/lef/$sram.lef
}
foreach block $blocks {
  read_lef build/$block/5_abstract/$block.lef
}
read_verilog $build/1_synth.v
link_design $level

# CONSTRAINTS
read_checked_sdc $sdc_file $build/logs/2_1_sdc.log
check_constrained $build/reports/2_1_check_setup.txt $unconstrained_allowed

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# TRACKS
# The platform's tracks miss the cells' pin grid, so the lower layers get the site's pitches
# of 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NETLIST CLEAN-UP
# Synthesis buffers are taken out so that repair_design sizes the nets from placement.
remove_buffers

write_db $build/2_1_floorplan.odb
