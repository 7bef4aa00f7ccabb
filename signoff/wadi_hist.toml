include = "signoff/wadi_hist.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/wadi_hist/1_synth.v"
odb = "build/wadi_hist/6_final.odb"
gds = "build/wadi_hist/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wadi_hist/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wadi_hist/shift.sdc"]

# TIMING
[timing]
max_fanout = 8
# The longest bound is the shift period, from scan_en into the host_clk registers
max_delay_ns = 40.0

# The scan pins keep their shift budget in func, where their paths are cut
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 16.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "hist_channel"
lef = "build/hist_channel/5_abstract/hist_channel.lef"
gds = "build/hist_channel/6_final.gds"
lib = { slow = "build/hist_channel/5_abstract/hist_channel_slow.lib", typical = "build/hist_channel/5_abstract/hist_channel_typ.lib", fast = "build/hist_channel/5_abstract/hist_channel_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["fe_azimuth[0]", "fe_azimuth[1]", "fe_azimuth[2]", "fe_azimuth[3]", "fe_azimuth[4]", "fe_azimuth[5]", "fe_azimuth[6]", "fe_azimuth[7]", "fe_azimuth[8]"]
reason = "a frame is eight sectors, and the top takes only the sector, fe_azimuth[11:9], of the azimuth index (Interface, Shots)"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
modes = ["func"]
reason = "the top's scan inputs of chains 0 to 7 run straight to the partitions' scan inputs, which only the scan flops' test inputs read; in func scan_en = 0 holds every scan mux on its functional input, and the tester drives scan_in only while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "host_rst_n"]
modes = ["shift"]
reason = "in test mode both pins drive every register directly, and the tester holds them while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_receive_fifo.read_pointer_gray", "u_receive_fifo.u_packet_count_sync.data_in", "u_transmit_fifo.read_pointer_gray", "u_transmit_fifo.u_packet_count_sync.data_in"]
reason = "Gray-coded read pointers and packet counts of the link FIFOs, each into a two-flop synchronizer. Synthesis merges the packet count's Gray register, so it is named by the synchronizer's input"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_encoder.delivered_gray"]
reason = "Gray-coded count of delivered track reports, from host_clk into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.core_link_run", "u_link_reset.host_ready"]
reason = "single-bit handshakes of the link reset sequence, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_receive_fifo.g_row[*].row_word", "u_transmit_fifo.g_row[*].row_word"]
reason = "FIFO words, read only once the synchronized packet count shows their packet"

# POWER
# Supply bumps on a 250 um grid over the die, in rows that alternate VDD and VSS from 125 um, each
# row on one TopMetal2 strap of its net
[power]
mode = "func"
sources.VDD = [
  ["TopMetal2", 125.0, 125.0], ["TopMetal2", 375.0, 125.0], ["TopMetal2", 625.0, 125.0], ["TopMetal2", 875.0, 125.0], ["TopMetal2", 1125.0, 125.0], ["TopMetal2", 1375.0, 125.0],
  ["TopMetal2", 1625.0, 125.0], ["TopMetal2", 1875.0, 125.0], ["TopMetal2", 2125.0, 125.0], ["TopMetal2", 2375.0, 125.0], ["TopMetal2", 2625.0, 125.0], ["TopMetal2", 2875.0, 125.0],
  ["TopMetal2", 3125.0, 125.0], ["TopMetal2", 3375.0, 125.0], ["TopMetal2", 3625.0, 125.0], ["TopMetal2", 3875.0, 125.0], ["TopMetal2", 4125.0, 125.0], ["TopMetal2", 4375.0, 125.0],
  ["TopMetal2", 4625.0, 125.0], ["TopMetal2", 4875.0, 125.0], ["TopMetal2", 5125.0, 125.0], ["TopMetal2", 5375.0, 125.0],
  ["TopMetal2", 125.0, 625.0], ["TopMetal2", 375.0, 625.0], ["TopMetal2", 625.0, 625.0], ["TopMetal2", 875.0, 625.0], ["TopMetal2", 1125.0, 625.0], ["TopMetal2", 1375.0, 625.0],
  ["TopMetal2", 1625.0, 625.0], ["TopMetal2", 1875.0, 625.0], ["TopMetal2", 2125.0, 625.0], ["TopMetal2", 2375.0, 625.0], ["TopMetal2", 2625.0, 625.0], ["TopMetal2", 2875.0, 625.0],
  ["TopMetal2", 3125.0, 625.0], ["TopMetal2", 3375.0, 625.0], ["TopMetal2", 3625.0, 625.0], ["TopMetal2", 3875.0, 625.0], ["TopMetal2", 4125.0, 625.0], ["TopMetal2", 4375.0, 625.0],
  ["TopMetal2", 4625.0, 625.0], ["TopMetal2", 4875.0, 625.0], ["TopMetal2", 5125.0, 625.0], ["TopMetal2", 5375.0, 625.0],
  ["TopMetal2", 125.0, 1125.0], ["TopMetal2", 375.0, 1125.0], ["TopMetal2", 625.0, 1125.0], ["TopMetal2", 875.0, 1125.0], ["TopMetal2", 1125.0, 1125.0], ["TopMetal2", 1375.0, 1125.0],
  ["TopMetal2", 1625.0, 1125.0], ["TopMetal2", 1875.0, 1125.0], ["TopMetal2", 2125.0, 1125.0], ["TopMetal2", 2375.0, 1125.0], ["TopMetal2", 2625.0, 1125.0], ["TopMetal2", 2875.0, 1125.0],
  ["TopMetal2", 3125.0, 1125.0], ["TopMetal2", 3375.0, 1125.0], ["TopMetal2", 3625.0, 1125.0], ["TopMetal2", 3875.0, 1125.0], ["TopMetal2", 4125.0, 1125.0], ["TopMetal2", 4375.0, 1125.0],
  ["TopMetal2", 4625.0, 1125.0], ["TopMetal2", 4875.0, 1125.0], ["TopMetal2", 5125.0, 1125.0], ["TopMetal2", 5375.0, 1125.0],
  ["TopMetal2", 125.0, 1625.0], ["TopMetal2", 375.0, 1625.0], ["TopMetal2", 625.0, 1625.0], ["TopMetal2", 875.0, 1625.0], ["TopMetal2", 1125.0, 1625.0], ["TopMetal2", 1375.0, 1625.0],
  ["TopMetal2", 1625.0, 1625.0], ["TopMetal2", 1875.0, 1625.0], ["TopMetal2", 2125.0, 1625.0], ["TopMetal2", 2375.0, 1625.0], ["TopMetal2", 2625.0, 1625.0], ["TopMetal2", 2875.0, 1625.0],
  ["TopMetal2", 3125.0, 1625.0], ["TopMetal2", 3375.0, 1625.0], ["TopMetal2", 3625.0, 1625.0], ["TopMetal2", 3875.0, 1625.0], ["TopMetal2", 4125.0, 1625.0], ["TopMetal2", 4375.0, 1625.0],
  ["TopMetal2", 4625.0, 1625.0], ["TopMetal2", 4875.0, 1625.0], ["TopMetal2", 5125.0, 1625.0], ["TopMetal2", 5375.0, 1625.0],
  ["TopMetal2", 125.0, 2125.0], ["TopMetal2", 375.0, 2125.0], ["TopMetal2", 625.0, 2125.0], ["TopMetal2", 875.0, 2125.0], ["TopMetal2", 1125.0, 2125.0], ["TopMetal2", 1375.0, 2125.0],
  ["TopMetal2", 1625.0, 2125.0], ["TopMetal2", 1875.0, 2125.0], ["TopMetal2", 2125.0, 2125.0], ["TopMetal2", 2375.0, 2125.0], ["TopMetal2", 2625.0, 2125.0], ["TopMetal2", 2875.0, 2125.0],
  ["TopMetal2", 3125.0, 2125.0], ["TopMetal2", 3375.0, 2125.0], ["TopMetal2", 3625.0, 2125.0], ["TopMetal2", 3875.0, 2125.0], ["TopMetal2", 4125.0, 2125.0], ["TopMetal2", 4375.0, 2125.0],
  ["TopMetal2", 4625.0, 2125.0], ["TopMetal2", 4875.0, 2125.0], ["TopMetal2", 5125.0, 2125.0], ["TopMetal2", 5375.0, 2125.0],
]
sources.VSS = [
  ["TopMetal2", 125.0, 375.0], ["TopMetal2", 375.0, 375.0], ["TopMetal2", 625.0, 375.0], ["TopMetal2", 875.0, 375.0], ["TopMetal2", 1125.0, 375.0], ["TopMetal2", 1375.0, 375.0],
  ["TopMetal2", 1625.0, 375.0], ["TopMetal2", 1875.0, 375.0], ["TopMetal2", 2125.0, 375.0], ["TopMetal2", 2375.0, 375.0], ["TopMetal2", 2625.0, 375.0], ["TopMetal2", 2875.0, 375.0],
  ["TopMetal2", 3125.0, 375.0], ["TopMetal2", 3375.0, 375.0], ["TopMetal2", 3625.0, 375.0], ["TopMetal2", 3875.0, 375.0], ["TopMetal2", 4125.0, 375.0], ["TopMetal2", 4375.0, 375.0],
  ["TopMetal2", 4625.0, 375.0], ["TopMetal2", 4875.0, 375.0], ["TopMetal2", 5125.0, 375.0], ["TopMetal2", 5375.0, 375.0],
  ["TopMetal2", 125.0, 875.0], ["TopMetal2", 375.0, 875.0], ["TopMetal2", 625.0, 875.0], ["TopMetal2", 875.0, 875.0], ["TopMetal2", 1125.0, 875.0], ["TopMetal2", 1375.0, 875.0],
  ["TopMetal2", 1625.0, 875.0], ["TopMetal2", 1875.0, 875.0], ["TopMetal2", 2125.0, 875.0], ["TopMetal2", 2375.0, 875.0], ["TopMetal2", 2625.0, 875.0], ["TopMetal2", 2875.0, 875.0],
  ["TopMetal2", 3125.0, 875.0], ["TopMetal2", 3375.0, 875.0], ["TopMetal2", 3625.0, 875.0], ["TopMetal2", 3875.0, 875.0], ["TopMetal2", 4125.0, 875.0], ["TopMetal2", 4375.0, 875.0],
  ["TopMetal2", 4625.0, 875.0], ["TopMetal2", 4875.0, 875.0], ["TopMetal2", 5125.0, 875.0], ["TopMetal2", 5375.0, 875.0],
  ["TopMetal2", 125.0, 1375.0], ["TopMetal2", 375.0, 1375.0], ["TopMetal2", 625.0, 1375.0], ["TopMetal2", 875.0, 1375.0], ["TopMetal2", 1125.0, 1375.0], ["TopMetal2", 1375.0, 1375.0],
  ["TopMetal2", 1625.0, 1375.0], ["TopMetal2", 1875.0, 1375.0], ["TopMetal2", 2125.0, 1375.0], ["TopMetal2", 2375.0, 1375.0], ["TopMetal2", 2625.0, 1375.0], ["TopMetal2", 2875.0, 1375.0],
  ["TopMetal2", 3125.0, 1375.0], ["TopMetal2", 3375.0, 1375.0], ["TopMetal2", 3625.0, 1375.0], ["TopMetal2", 3875.0, 1375.0], ["TopMetal2", 4125.0, 1375.0], ["TopMetal2", 4375.0, 1375.0],
  ["TopMetal2", 4625.0, 1375.0], ["TopMetal2", 4875.0, 1375.0], ["TopMetal2", 5125.0, 1375.0], ["TopMetal2", 5375.0, 1375.0],
  ["TopMetal2", 125.0, 1875.0], ["TopMetal2", 375.0, 1875.0], ["TopMetal2", 625.0, 1875.0], ["TopMetal2", 875.0, 1875.0], ["TopMetal2", 1125.0, 1875.0], ["TopMetal2", 1375.0, 1875.0],
  ["TopMetal2", 1625.0, 1875.0], ["TopMetal2", 1875.0, 1875.0], ["TopMetal2", 2125.0, 1875.0], ["TopMetal2", 2375.0, 1875.0], ["TopMetal2", 2625.0, 1875.0], ["TopMetal2", 2875.0, 1875.0],
  ["TopMetal2", 3125.0, 1875.0], ["TopMetal2", 3375.0, 1875.0], ["TopMetal2", 3625.0, 1875.0], ["TopMetal2", 3875.0, 1875.0], ["TopMetal2", 4125.0, 1875.0], ["TopMetal2", 4375.0, 1875.0],
  ["TopMetal2", 4625.0, 1875.0], ["TopMetal2", 4875.0, 1875.0], ["TopMetal2", 5125.0, 1875.0], ["TopMetal2", 5375.0, 1875.0],
]

# DRC
# The kit's extra rules are left out at the top, as a release run leaves them out over 10,000 cells.
# In run S the top's extra decks held 36 GB and had not ended after 30 minutes, which leaves no room
# for the other levels' runs on this 47 GB machine. The partitions' runs keep them.
[decks]
extra_rules = false

# FAULTS
[[fault]]
patch = "tests/cases/pending_reset.patch"
fails = "bench"
