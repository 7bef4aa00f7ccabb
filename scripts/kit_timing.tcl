set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set odb $::env(ODB)
set spef $::env(SPEF)
set sdc_file $::env(SDC_FILE)
set out_dir $::env(OUT_DIR)
set block_libraries [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
set_thread_count $::env(THREADS)
file mkdir $out_dir

# LIBERTY OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set libraries [list $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $sram_views/lib/${sram}_$sram_corner($corner).lib
}
lappend libraries {*}$block_libraries
foreach file [concat $libraries [list $odb $spef $sdc_file]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# LOAD
foreach library $libraries {
  read_liberty $library
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's arrival queries fix each net's reduced model before set_load, so the parasitics are
# read once more for the output loads to count.
read_spef $spef

# SLACK AND LIMITS
set figures [list \
  setup_wns_ns [format %.3f [sta::worst_slack -max]] \
  setup_tns_ns [format %.3f [sta::total_negative_slack -max]] \
  hold_wns_ns [format %.3f [sta::worst_slack -min]] \
  hold_tns_ns [format %.3f [sta::total_negative_slack -min]]]

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out_dir/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -digits 3 > $out_dir/electrical_worst.rpt

# Each check's worst slack comes from the full report and its violators from the second.
proc sections {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found {}
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
      set check $name
      dict set found $check {}
    } elseif {$check ne "" && [regexp {^\S+\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      dict lappend found $check $slack
    }
  }
  return $found
}
set worst [sections $out_dir/electrical_worst.rpt]
set violators [sections $out_dir/electrical.rpt]
foreach check {slew capacitance fanout} {
  if {![dict exists $worst $check] || [llength [dict get $worst $check]] != 1} {
    error "the report of max $check in $out_dir/electrical_worst.rpt is not understood"
  }
  set count [expr {[dict exists $violators $check] ? [llength [dict get $violators $check]] : 0}]
  lappend figures ${check}_worst_slack [dict get $worst $check] ${check}_violations $count
}

set handle [open $out_dir/result.tsv w]
puts $handle [join [concat [list $level $mode $corner] [dict values $figures]] \t]
close $handle
puts "KIT TIMING $level $mode $corner: $figures"
