include = ["signoff/rxbf.limits.toml", "signoff/rxbf.bumps.toml"]
design = "build/eco/src/design.json"
patience = 6

[files]
synth = "build/flow/rxbf_eco/results/asap7/rxbf/base/1_2_yosys.v"
odb = "build/flow/rxbf_eco/results/asap7/rxbf/base/6_final.odb"
gds = "build/flow/rxbf_eco/results/asap7/rxbf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxbf.sdc"]

# pin reset into the two-flop synchroniser
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop synchroniser at the centre of the south strip"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by the flow after global placement"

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

[[macro]]
name = "rxbf_tile"
lef = "build/flow/rxbf_tile/views/rxbf_tile.lef"
gds = "build/flow/rxbf_tile/views/rxbf_tile.gds"
lib = { typical = "build/flow/rxbf_tile/views/rxbf_tile_typical.lib", slow = "build/flow/rxbf_tile/views/rxbf_tile_slow.lib", fast = "build/flow/rxbf_tile/views/rxbf_tile_fast.lib" }

[power]
mode = "func"

# the stream budgets hold in scan shift too, where the SDC keeps them
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.424]
load_ff = 4.0

# scan ports: the ingress budget in func mode, 40% of the period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clock and reset pins
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

# The ECO starts from release 1.0's final database and keeps its pins, outline and placement
[frozen]
start = "build/flow/rxbf/results/asap7/rxbf/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_68423_", "_68424_"]
reason = "_68423_ (AO21x1) and _68424_ (AND2x2) formed the old next-state cone of pass_control.pass_active and have no load once the register takes its new cone"

# ECO size, from the cone of the patch: 36 cells copied for pass_control.pass_active, up to one
# tap buffer for each of its 21 leaves, at most 4 old cells that feed only that register, and the
# cone's 62 nets with a third over for taps and repair
[[goal]]
figure = "cells_added"
max = 57

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 82
