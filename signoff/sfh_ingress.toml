include = "signoff/sfh_ingress.limits.toml"
design = "designs/sfh_ingress.json"

[files]
synth = "build/sfh_ingress/synth/sfh_ingress.v"
def = "build/sfh_ingress/layout/final.def"
gds = "build/sfh_ingress/layout/final.gds"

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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_fifo.write_gray", "g_lane*.u_lane.u_fifo.read_gray"]
reason = "link FIFO pointers, Gray coded, each into a two-flop synchroniser on the other side"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane.u_fifo.memory*"]
reason = "FIFO words, read on clk_div2 only from slots that the synchronised write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_regs.g_link*.u_overflow.count_gray"]
reason = "OVERFLOW count, Gray coded on lnk_clk, into a two-flop synchroniser on clk_div4"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_regs.g_link*.u_overflow.clear_toggle"]
reason = "OVERFLOW clear, a toggle on clk_div4, into a two-flop synchroniser on lnk_clk"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n0", "lnk_rst_n1", "rst_fast_n"]
reason = "link resets into lnk_clk and clk_div2 reset synchronisers, and the core reset into a second lnk_clk synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
