include = "signoff/rxbf_tile.limits.toml"
design = "designs/rxbf_tile.json"
patience = 3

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

[power]
mode = "func"
