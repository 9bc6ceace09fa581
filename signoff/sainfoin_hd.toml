include = "signoff/sainfoin_hd.limits.toml"
design = "design.json"

# The layout stage to judge, its folder and the partition's views;
# -D stage=3_place checks a placed database
[vars]
stage = "final"
layout = "build/sainfoin_hd/layout"
views = "build/sfh_ingress/views"

[files]
synth = "build/sainfoin_hd/synth/sainfoin_hd.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# Release 1.3's power goal: 12% below release 1.2's 128.1 mW on the
# workload at TT
[[goal]]
figure = "power_mw"
max = 112.5

[[mode]]
name = "func"
sdc = ["constraints/sainfoin_hd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sainfoin_hd.shift.sdc"]

# The matched clk_fast gate drives a generated clock of its own, held to the
# limits of clk_fast.
[[timing.clock]]
name = "clk_fast_gated"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

# arr_clk forwards clk_div4 beside the array link and is held to its limits.
[[timing.clock]]
name = "arr_clk"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1067]

# Shift mode keeps the functional port budgets.
[[timing.port]]
name = ["rx*"]
modes = ["shift"]
input_ns = [0.0, 1.4]

[[timing.port]]
name = ["arr*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports carry no data in functional mode and get a nominal 100 ps. The
# tester takes a fifth of the shift period.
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

# SRAMs: the kit's LEF and Liberty, our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The ingress partition, hardened once and placed four times
[[macro]]
name = "sfh_ingress"
lef = "$views/sfh_ingress.lef"
gds = "$views/sfh_ingress.gds"
lib = { slow = "$views/sfh_ingress_slow.lib", typical = "$views/sfh_ingress_typical.lib", fast = "$views/sfh_ingress_fast.lib" }
report = "build/signoff/sfh_ingress/report.json"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.acknowledge_q"]
reason = "APB four-phase handshake: request and acknowledge levels, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.write_q", "u_apb.wdata_q", "u_regs.rdata_q", "u_regs.error_q"]
reason = "APB address, direction, write data and response, held stable while the synchronised request or acknowledge is up; the response registers have no core reset, so they hold through one"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "u_clkgen.core_reset_q"]
reason = "asynchronous resets and the core reset into the APB side, each into a reset synchroniser of its domain"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n*"]
reason = "link resets pass straight to the partitions, whose own reset synchronisers are checked at the partition level"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan inputs pass straight to the partitions' chains; they are read only in shift mode, where each chain is timed on its own clock, and scan_en holds every scan mux on its functional input otherwise"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
