read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
source flow/checks.tcl
source flow/kit_groups.tcl

# The XOR and XNOR groups change places, so each gives the other's function.
check_groups [dict create \
  sg13g2_xor2_1 [lreplace [dict get $group_cells sg13g2_xor2_1] 1 3 sg13g2_nand2_1 Y sg13g2_o21ai_1] \
  sg13g2_xnor2_1 [lreplace [dict get $group_cells sg13g2_xnor2_1] 1 3 sg13g2_nor2_1 Y sg13g2_a21oi_1]]
