include = "signoff/hist_channel.limits.toml"
design = "designs/hist_channel.json"

[files]
synth = "build/hist_channel/1_synth.v"
odb = "build/hist_channel/6_final.odb"
gds = "build/hist_channel/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hist_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hist_channel/shift.sdc"]

# TIMING
[timing]
max_fanout = 8
max_delay_ns = 19.5

# PORT BUDGETS
# Derived from the top's in Constraints and budgets, section Partition budgets
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fe_ts*", "fe_ts_valid"]
modes = ["func"]
input_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["fe_win_en"]
modes = ["func"]
output_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["fe_ts*", "fe_ts_valid"]
modes = ["shift"]
input_ns = [0.0, 16.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["fe_win_en"]
modes = ["shift"]
output_ns = [0.0, 16.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["shot", "gate_*", "peak_ready", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
input_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["close_*", "peak_valid", "peak_gate*", "peak_bin*", "peak_count*", "peak_left*", "peak_right*", "peak_floor*", "peak_total*", "cfg_rvalid", "cfg_rdata*"]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 21.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 21.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 21.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the widest channel register, FE_LAG, takes bits [6:0] of a write, and the upper bits are ignored (Interface, Channel registers)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's registers take their reset from its rst_n pin, which the top drives from its own reset pin in test mode, and its clock gates take scan_en, so the partition reads no test_mode of its own"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n is the top's reset pin, held by the tester while the chains shift"

# POWER
# The partition is fed over its TopMetal1 supply pins, where the top's TopMetal2 straps join them
[power]
mode = "func"
workload = "test=workload"

# FAULTS
[[fault]]
patch = "tests/cases/wait_count_flag.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/pending_reset.patch"
fails = "bench"
