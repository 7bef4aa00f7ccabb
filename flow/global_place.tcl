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
write_db $build/4_1_global.odb
