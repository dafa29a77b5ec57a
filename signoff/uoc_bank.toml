include = ["signoff/uoc_bank.limits.toml", "flow/uoc_bank/constraints/uoc_bank.budgets.toml"]
design = "designs/uoc_bank.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the rest of the design, for the bench
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[files]
synth = "build/flow/uoc_bank/results/asap7/uoc_bank/base/1_2_yosys.v"
odb = "build/flow/uoc_bank/results/asap7/uoc_bank/base/6_final.odb"
gds = "build/flow/uoc_bank/results/asap7/uoc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/uoc_bank/constraints/uoc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/uoc_bank/constraints/uoc_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"
