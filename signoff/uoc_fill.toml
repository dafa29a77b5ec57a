include = "signoff/uoc_fill.limits.toml"
design = "designs/uoc_fill.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the rest of the design, for the bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
