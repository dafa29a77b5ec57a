include = "signoff/klamath_uoc.limits.toml"
design = "designs/klamath_uoc.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "uoc_bank"
lef = "build/flow/uoc_bank/results/asap7/uoc_bank/base/uoc_bank.lef"
gds = "build/flow/uoc_bank/results/asap7/uoc_bank/base/6_final.gds"
lib = { slow = "build/flow/uoc_bank/results/asap7/uoc_bank/base/uoc_bank_slow.lib", fast = "build/flow/uoc_bank/results/asap7/uoc_bank/base/uoc_bank_fast.lib", typical = "build/flow/uoc_bank/results/asap7/uoc_bank/base/uoc_bank_typical.lib" }

[[macro]]
name = "uoc_fill"
lef = "build/flow/uoc_fill/results/asap7/uoc_fill/base/uoc_fill.lef"
gds = "build/flow/uoc_fill/results/asap7/uoc_fill/base/6_final.gds"
lib = { slow = "build/flow/uoc_fill/results/asap7/uoc_fill/base/uoc_fill_slow.lib", fast = "build/flow/uoc_fill/results/asap7/uoc_fill/base/uoc_fill_fast.lib", typical = "build/flow/uoc_fill/results/asap7/uoc_fill/base/uoc_fill_typical.lib" }

[files]
synth = "build/flow/klamath_uoc/results/asap7/klamath_uoc/base/1_2_yosys.v"
odb = "build/flow/klamath_uoc/results/asap7/klamath_uoc/base/6_final.odb"
gds = "build/flow/klamath_uoc/results/asap7/klamath_uoc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/klamath_uoc/constraints/klamath_uoc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/klamath_uoc/constraints/klamath_uoc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously into the reset synchronizer, which releases it on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so rst_n drives the reset tree straight from the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*", "u_csr.acknowledge*", "u_csr.armed*"]
reason = "the four-phase register handshake between hclk and clk, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.address*", "u_ahb.write*", "u_csr.read_data*"]
reason = "address, write data and read data are held while the synchronized request or acknowledge is up"
