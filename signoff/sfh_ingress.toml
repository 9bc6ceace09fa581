include = "signoff/sfh_ingress.limits.toml"
design = "designs/sfh_ingress.json"

# The core clocks reach the partition from matched gates on one root, so
# they keep a fixed phase.
related_clocks = [["clk_fast", "clk_div2", "clk_div4"]]

# The layout stage to judge; -D stage=3_place checks a placed database
[vars]
stage = "final"

[files]
synth = "build/sfh_ingress/synth/sfh_ingress.v"
def = "build/sfh_ingress/layout/$stage.def"
gds = "build/sfh_ingress/layout/$stage.gds"

# Release 1.3's power goal: 12% below release 1.2's 5.20 mW on the
# workload at TT
[[goal]]
figure = "power_mw"
max = 4.55

[[mode]]
name = "func"
sdc = ["constraints/sfh_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfh_ingress.shift.sdc"]

# Port budgets, from the top floorplan (see constraints/sfh_ingress.ports.sdc)
[[timing.port]]
name = ["rx*"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["lut*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["net*"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_run", "cfg_start_stamp", "cfg_link_en"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.1, 0.1]
output_ns = [0.1, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The lookup and reorder SRAMs sit at the top. The bench runs the whole chip,
# so the partition's configuration needs their simulation models.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The partition alone, whose network outputs are then ports of the bench's dut
[[extra_bench]]
top = "sfh_ingress_net_tb"
files = ["tb/sfh_net_monitor.sv", "tb/sfh_ingress_net_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3 +throttle", "+seed=4 +throttle"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.write_gray", "g_lane*.u_lane.u_fifo.read_gray"]
reason = "link FIFO pointers, Gray coded, each into a two-flop synchroniser on the other side"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane.u_fifo.g_word*"]
reason = "FIFO words, read on clk_div2 only from slots that the synchronised write pointer has passed; after a reset the read side waits until it has seen that pointer cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_regs.g_link*.u_overflow.count_gray"]
reason = "three-bit Gray count of overflowed words on lnk_clk into a two-flop synchroniser on clk_div4; it changes in one bit an edge at most, counting or in its reset sequence, which clears one bit an edge, and clk_div4 reads at most three steps between two of its edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_regs.g_link*.u_overflow.link_ready"]
reason = "OVERFLOW's link side out of its reset sequence, a level on lnk_clk, into a two-flop synchroniser on clk_div4; it rises one lnk_clk edge after the sequence's last step, and clk_div4 counts only after it has seen it low and then high"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_lane.read_ready"]
reason = "the FIFO's read side out of reset, a clk_div2 register, into a two-flop lnk_clk synchroniser that the write side's own resets clear and that holds the write side in reset until the read side is ready; the read side leaves reset only once it has seen the write pointer at its start"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n0", "lnk_rst_n1", "rst_fast_n"]
reason = "link resets into lnk_clk and clk_div2 reset synchronisers, and the core reset into a second lnk_clk synchroniser"

[[allow]]
what = "unread_input"
names = [
  "rx0_data[0]", "rx0_data[1]", "rx0_data[2]", "rx0_data[3]", "rx0_data[4]", "rx0_data[5]", "rx0_data[6]",
  "rx0_data[7]", "rx0_data[8]", "rx0_data[9]", "rx0_data[10]", "rx0_data[11]", "rx0_data[12]", "rx0_data[13]",
  "rx1_data[0]", "rx1_data[1]", "rx1_data[2]", "rx1_data[3]", "rx1_data[4]", "rx1_data[5]", "rx1_data[6]",
  "rx1_data[7]", "rx1_data[8]", "rx1_data[9]", "rx1_data[10]", "rx1_data[11]", "rx1_data[12]", "rx1_data[13]"]
reason = "link word bits 13:0 are not stored"

[[allow]]
what = "unread_input"
names = [
  "lut0_rdata[24]", "lut0_rdata[25]", "lut0_rdata[26]", "lut0_rdata[27]", "lut0_rdata[28]", "lut0_rdata[29]", "lut0_rdata[30]", "lut0_rdata[31]",
  "lut0_rdata[56]", "lut0_rdata[57]", "lut0_rdata[58]", "lut0_rdata[59]", "lut0_rdata[60]", "lut0_rdata[61]", "lut0_rdata[62]", "lut0_rdata[63]",
  "lut1_rdata[24]", "lut1_rdata[25]", "lut1_rdata[26]", "lut1_rdata[27]", "lut1_rdata[28]", "lut1_rdata[29]", "lut1_rdata[30]", "lut1_rdata[31]",
  "lut1_rdata[56]", "lut1_rdata[57]", "lut1_rdata[58]", "lut1_rdata[59]", "lut1_rdata[60]", "lut1_rdata[61]", "lut1_rdata[62]", "lut1_rdata[63]"]
reason = "bits 31:24 of each lookup route are reserved and ignored"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
  "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register is wider than 20 bits (BIN)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
