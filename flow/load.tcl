set level $::env(LEVEL)
set build build/$level
source flow/settings/$level.tcl
source flow/checks.tcl
set sdc_file $::env(SDC_FILE)
file mkdir $build/reports $build/logs

set_thread_count $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# MACROS OF THE NETLIST
# SRAMs and hardened blocks are taken from the instances in the synthesized netlist.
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
    read_liberty -corner $corner build/$block/5_abstract/${block}_$corner.lib
  }
}
