source flow/settings/hist_channel.tcl

# The pairs' orientations are swapped and the front-end pins are asked for on the north edge,
# so the placed partition misses both.
lset macro_groups 0 4 {MX R0 MX R0}
lset pin_groups 0 0 north

# The second chain is said to hold host_clk flops, which the partition lacks.
lset scan_chains 1 2 host_clk
