set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl

set source $::env(SOURCE)
read_db $build/$source.odb
file mkdir $build/5_abstract

# CONSTRAINTS FOR THE VIEWS
# The views are written without the input drivers and derates, which the parent level applies
# itself, since write_timing_model would otherwise count the driver into every arc.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set handle [open $build/5_abstract/views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $handle $line
  }
}
close $handle
# After the tree, the views carry its propagated latency.
set ::clock_tree_built [expr {$source ne "4_place"}]
read_checked_sdc $build/5_abstract/views.sdc $build/logs/5_abstract_sdc_$corner.log

source flow/rc.tcl
if {$source eq "6_final"} {
  read_spef $build/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $build/5_abstract/${level}_$corner.lib

# CLOCK INSERTION
# The table of mean clock arrivals from the clk pin (flow/checks.tcl, write_insertion_table).
write_insertion_table $build/5_abstract/${level}_$corner.insertion

# PHYSICAL VIEW
# In a partition the supply straps are the only TopMetal1 shapes, so the obstruction on that
# layer is dropped and the parent level keeps TopMetal1 between the straps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/5_abstract/$level.full.lef
  set handle [open $build/5_abstract/$level.full.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $build/5_abstract/$level.lef w]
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
