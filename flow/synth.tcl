yosys -import

set level $::env(LEVEL)
set build build/$level
source flow/settings/$level.tcl
file mkdir $build/reports

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# KIT CELLS AND MACROS AS BLACK BOXES
read_liberty -lib $stdcell_lib
foreach lib [glob $sram_views/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty -lib $lib
}

# RTL
# The RTL's register arrays stay registers, since the only memories are the SRAM macros.
# SYNTHESIS leaves out the simulation checks, whose logic would otherwise be mapped.
set slang_args [list --top $level --no-implicit-memories -D SYNTHESIS]
foreach dir [split [string trim $::env(RTL_INC)]] {
  lappend slang_args -I $dir
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
hierarchy -check -top $level

# COARSE SYNTHESIS
# Registers are kept as written, because the RTL copies registers on purpose to hold the fanout,
# and the final netlist is compared with the RTL register by register. Each register is split into
# single-bit flops that are kept: on multi-bit registers, width reduction folded the bits of a copy
# into one flop (all eleven reset copies of the top into one) and opt_merge would fold copies that
# share their inputs. State machines keep the RTL's encoding (-nofsm), and no register is moved
# into a table's read port (-nordff), so every flop has the RTL register's name.
synth -top $level -flatten -run :coarse
yosys proc
flatten
simplemap t:$*dff*
setattr -set keep 1 {t:$_*DFF*}
synth -top $level -flatten -nofsm -nordff -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -run fine:
# The flops that drive nothing are taken out, as the RTL's unused register bits are; the kept
# attribute returns for the rest.
setattr -unset keep {t:$_*DFF*}
opt_clean
setattr -set keep 1 {t:$_*DFF*}
chformal -remove
delete {t:$print} {t:$check}
opt -purge

# FLOPS
# Name each flop after the register bit it holds, so that names survive mapping for equivalence.
splitnets
yosys rename -wire t:*DFF*
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# LOGIC
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
# The script restructures for depth (&syn2, &if -g) before it maps against the clock period,
# because plain mapping left the top's 128-way gate pick and filter stages 2.7 ns short.
abc -script flow/abc.script -liberty $stdcell_lib {*}$dont_use -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $stdcell_lib
set all_cells [tee -q -s result.string select -count t:*]
set logic_cells [tee -q -s result.string select -count t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d]
set handle [open $build/reports/synth_cells.txt w]
puts $handle "cells [lindex $all_cells 0]"
puts $handle "cells_without_buffers_and_ties [lindex $logic_cells 0]"
close $handle
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# BLACK-BOX INSTANCES
# A black box keeps the parameters of its RTL, which its abstract view lacks, so they are taken out.
if {[llength $synth_blackboxes]} {
  set handle [open $build/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $synth_blackboxes {
    regsub -all "(\\m$module) #\\(\[^;\]*?\\)\\s*(\\S+ \\()" $netlist {\1 \2} netlist
  }
  set handle [open $build/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
