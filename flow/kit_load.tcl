set level $::env(LEVEL)
set build build/$level
source flow/settings/$level.tcl
source flow/checks.tcl
set sdc_file $::env(SDC_FILE)
file mkdir $build/reports $build/logs

set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# UPDATED KIT
# The kit update's cell lists add the banned masters to every don't-use list of the settings.
set kit_update build/kit_update
foreach file {cells.tcl setRC.tcl rcx_patterns.rules} {
  if {![file exists $kit_update/$file]} {
    fail "$kit_update/$file not found, run make kit-update"
  }
}
source $kit_update/cells.tcl
if {![info exists kit_banned_cells] || ![llength $kit_banned_cells]} {
  fail "$kit_update/cells.tcl names no banned cells"
}

# MACROS OF THE NETLIST
set handle [open $build/1_synth.v]
set netlist [read $handle]
close $handle
set srams [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $netlist]]
set blocks {}
foreach block $synth_blackboxes {
  if {[regexp "\\m$block\\s" $netlist]} {
    lappend blocks $block
  }
}

# LIBERTY BY CORNER
# Hardened blocks are timed on the views of their own kit ECO.
if {![info exists corners]} {
  set corners {slow fast}
}
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell_corner($corner).lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_views/lib/${sram}_$sram_corner($corner).lib
  }
  foreach block $blocks {
    read_liberty -corner $corner build/$block/7_abstract/${block}_$corner.lib
  }
}
