source flow/load.tcl
source flow/summary.tcl

read_db $build/6_3_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_checked_sdc $sdc_file $build/logs/6_sdc.log
set reports $build/reports

# DATABASE AND NETLIST
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# PARASITICS BY CORNER
# The platform's rules hold one nominal model, which each corner scales as its estimates do.
source flow/rc.tcl
extract_by_corner $build/6_final

# REPORTS
report_worst_slack -max -digits 3 > $reports/6_final_wns.txt
report_worst_slack -min -digits 3 >> $reports/6_final_wns.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_clock_skew -digits 3 > $reports/6_final_skew.txt
write_summary $reports/6_final_summary.txt {}
