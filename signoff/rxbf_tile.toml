include = "signoff/rxbf_tile.limits.toml"
design = "designs/rxbf_tile.json"
patience = 6

[files]
synth = "build/flow/rxbf_tile/results/asap7/rxbf_tile/base/1_2_yosys.v"
odb = "build/flow/rxbf_tile/results/asap7/rxbf_tile/base/6_final.odb"
gds = "build/flow/rxbf_tile/results/asap7/rxbf_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf_tile.sdc"]

# scan chains are stitched in placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by the flow after global placement"

# the bench runs the whole top with this tile as dut.tile3, so it needs the top's SRAM models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.v"]

[power]
mode = "func"

# scan port budgets: 40% of the period plus 200 ps, from the scan pins at the north edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.576]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every other tile port is a register at both ends, across a channel of at most 12 um
[[timing.port]]
name = "*"
input_ns = [0.0, 0.150]
output_ns = [-0.030, 0.110]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
