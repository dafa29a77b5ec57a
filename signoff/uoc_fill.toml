include = ["signoff/uoc_fill.limits.toml", "flow/uoc_fill/constraints/uoc_fill.budgets.toml"]
design = "designs/uoc_fill.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the rest of the design, for the bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[files]
synth = "build/flow/uoc_fill/results/asap7/uoc_fill/base/1_2_yosys.v"
odb = "build/flow/uoc_fill/results/asap7/uoc_fill/base/6_final.odb"
gds = "build/flow/uoc_fill/results/asap7/uoc_fill/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/uoc_fill/constraints/uoc_fill.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/uoc_fill/constraints/uoc_fill.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"
