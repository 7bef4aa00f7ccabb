set corner $::env(CORNER)
set corners [list $corner]
source flow/kit_load.tcl

read_db $build/7_kit.odb
file mkdir $build/7_abstract

# CONSTRAINTS FOR THE VIEWS
# As for the frozen views, the input drivers and derates are left to the parent level.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set handle [open $build/7_abstract/views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $handle $line
  }
}
close $handle
set ::clock_tree_built 1
read_checked_sdc $build/7_abstract/views.sdc $build/logs/7_abstract_sdc_$corner.log

# UPDATED RC
set platform $kit_update
source flow/rc.tcl
read_spef $build/7_kit_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build/7_abstract/${level}_$corner.lib

# CLOCK INSERTION
write_insertion_table $build/7_abstract/${level}_$corner.insertion

# PHYSICAL VIEW
# The TopMetal1 obstruction is dropped as in the frozen view, since the straps are the only
# TopMetal1 shapes of the partition.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/7_abstract/$level.full.lef
  set handle [open $build/7_abstract/$level.full.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $build/7_abstract/$level.lef w]
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "TopMetal1" && $max_routing_layer ne "TopMetal1"}]
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
      set skip 0
    }
    if {!$skip} {
      puts $handle $line
    }
  }
  close $handle
}
