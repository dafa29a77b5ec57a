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

# The top's committed hand-off views, written by make views from make handoff's output
[[rebuilt]]
committed = "views/klamath_uoc/klamath_uoc.lef"
built = "build/handoff/klamath_uoc.lef"

[[rebuilt]]
committed = "views/klamath_uoc/klamath_uoc_*.lib"
built = "build/handoff/klamath_uoc_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]",
  "ahb_haddr[1]",
  "ahb_hburst[0]",
  "ahb_hburst[1]",
  "ahb_hburst[2]",
  "ahb_hprot[0]",
  "ahb_hprot[1]",
  "ahb_hprot[2]",
  "ahb_hprot[3]",
  "ahb_hsize[0]",
  "ahb_hsize[1]",
  "ahb_hsize[2]",
  "ahb_htrans[0]",
  "ahb_hwdata[3]",
  "ahb_hwdata[4]",
  "ahb_hwdata[5]",
  "ahb_hwdata[6]",
  "ahb_hwdata[7]",
  "ahb_hwdata[8]",
  "ahb_hwdata[9]",
  "ahb_hwdata[10]",
  "ahb_hwdata[11]",
  "ahb_hwdata[12]",
  "ahb_hwdata[13]",
  "ahb_hwdata[14]",
  "ahb_hwdata[15]",
  "ahb_hwdata[16]",
  "ahb_hwdata[17]",
  "ahb_hwdata[18]",
  "ahb_hwdata[19]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[24]",
  "ahb_hwdata[25]",
  "ahb_hwdata[26]",
  "ahb_hwdata[27]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]"
]
reason = "Klamath-UOC interface, AHB-Lite registers: only word accesses are defined, so ahb_haddr[1:0], ahb_hsize, ahb_hburst and ahb_hprot are ignored; ahb_htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; CTRL bits [2:0] are the only writable bits, so ahb_hwdata[31:3] has no destination"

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
reason = "address, write flag and write data load only as the request rises, once the acknowledge and the settle window after a reset are idle, and hold until the next request; read data holds while the acknowledge is up"

[power]
# Flip-chip bumps on M9, each rail on a 43.2 x 50 um grid of 16 um pads, VSS a strap pitch east of VDD. Each
# pad feeds its M9 strap at three points along the pad.
sources.VDD = [
  ["M9", 6.4, 19.0], ["M9", 6.4, 25.0], ["M9", 6.4, 31.0], ["M9", 49.6, 19.0], ["M9", 49.6, 25.0], ["M9", 49.6, 31.0], ["M9", 92.8, 19.0], ["M9", 92.8, 25.0], ["M9", 92.8, 31.0], ["M9", 136.0, 19.0], ["M9", 136.0, 25.0], ["M9", 136.0, 31.0], ["M9", 179.2, 19.0], ["M9", 179.2, 25.0], ["M9", 179.2, 31.0], ["M9", 222.4, 19.0], ["M9", 222.4, 25.0], ["M9", 222.4, 31.0], ["M9", 265.6, 19.0], ["M9", 265.6, 25.0], ["M9", 265.6, 31.0], ["M9", 308.8, 19.0], ["M9", 308.8, 25.0], ["M9", 308.8, 31.0], ["M9", 352.0, 19.0], ["M9", 352.0, 25.0], ["M9", 352.0, 31.0],
  ["M9", 6.4, 69.0], ["M9", 6.4, 75.0], ["M9", 6.4, 81.0], ["M9", 49.6, 69.0], ["M9", 49.6, 75.0], ["M9", 49.6, 81.0], ["M9", 92.8, 69.0], ["M9", 92.8, 75.0], ["M9", 92.8, 81.0], ["M9", 136.0, 69.0], ["M9", 136.0, 75.0], ["M9", 136.0, 81.0], ["M9", 179.2, 69.0], ["M9", 179.2, 75.0], ["M9", 179.2, 81.0], ["M9", 222.4, 69.0], ["M9", 222.4, 75.0], ["M9", 222.4, 81.0], ["M9", 265.6, 69.0], ["M9", 265.6, 75.0], ["M9", 265.6, 81.0], ["M9", 308.8, 69.0], ["M9", 308.8, 75.0], ["M9", 308.8, 81.0], ["M9", 352.0, 69.0], ["M9", 352.0, 75.0], ["M9", 352.0, 81.0],
  ["M9", 6.4, 119.0], ["M9", 6.4, 125.0], ["M9", 6.4, 131.0], ["M9", 49.6, 119.0], ["M9", 49.6, 125.0], ["M9", 49.6, 131.0], ["M9", 92.8, 119.0], ["M9", 92.8, 125.0], ["M9", 92.8, 131.0], ["M9", 136.0, 119.0], ["M9", 136.0, 125.0], ["M9", 136.0, 131.0], ["M9", 179.2, 119.0], ["M9", 179.2, 125.0], ["M9", 179.2, 131.0], ["M9", 222.4, 119.0], ["M9", 222.4, 125.0], ["M9", 222.4, 131.0], ["M9", 265.6, 119.0], ["M9", 265.6, 125.0], ["M9", 265.6, 131.0], ["M9", 308.8, 119.0], ["M9", 308.8, 125.0], ["M9", 308.8, 131.0], ["M9", 352.0, 119.0], ["M9", 352.0, 125.0], ["M9", 352.0, 131.0],
  ["M9", 6.4, 169.0], ["M9", 6.4, 175.0], ["M9", 6.4, 181.0], ["M9", 49.6, 169.0], ["M9", 49.6, 175.0], ["M9", 49.6, 181.0], ["M9", 92.8, 169.0], ["M9", 92.8, 175.0], ["M9", 92.8, 181.0], ["M9", 136.0, 169.0], ["M9", 136.0, 175.0], ["M9", 136.0, 181.0], ["M9", 179.2, 169.0], ["M9", 179.2, 175.0], ["M9", 179.2, 181.0], ["M9", 222.4, 169.0], ["M9", 222.4, 175.0], ["M9", 222.4, 181.0], ["M9", 265.6, 169.0], ["M9", 265.6, 175.0], ["M9", 265.6, 181.0], ["M9", 308.8, 169.0], ["M9", 308.8, 175.0], ["M9", 308.8, 181.0], ["M9", 352.0, 169.0], ["M9", 352.0, 175.0], ["M9", 352.0, 181.0],
  ["M9", 6.4, 219.0], ["M9", 6.4, 225.0], ["M9", 6.4, 231.0], ["M9", 49.6, 219.0], ["M9", 49.6, 225.0], ["M9", 49.6, 231.0], ["M9", 92.8, 219.0], ["M9", 92.8, 225.0], ["M9", 92.8, 231.0], ["M9", 136.0, 219.0], ["M9", 136.0, 225.0], ["M9", 136.0, 231.0], ["M9", 179.2, 219.0], ["M9", 179.2, 225.0], ["M9", 179.2, 231.0], ["M9", 222.4, 219.0], ["M9", 222.4, 225.0], ["M9", 222.4, 231.0], ["M9", 265.6, 219.0], ["M9", 265.6, 225.0], ["M9", 265.6, 231.0], ["M9", 308.8, 219.0], ["M9", 308.8, 225.0], ["M9", 308.8, 231.0], ["M9", 352.0, 219.0], ["M9", 352.0, 225.0], ["M9", 352.0, 231.0],
  ["M9", 6.4, 269.0], ["M9", 6.4, 275.0], ["M9", 6.4, 281.0], ["M9", 49.6, 269.0], ["M9", 49.6, 275.0], ["M9", 49.6, 281.0], ["M9", 92.8, 269.0], ["M9", 92.8, 275.0], ["M9", 92.8, 281.0], ["M9", 136.0, 269.0], ["M9", 136.0, 275.0], ["M9", 136.0, 281.0], ["M9", 179.2, 269.0], ["M9", 179.2, 275.0], ["M9", 179.2, 281.0], ["M9", 222.4, 269.0], ["M9", 222.4, 275.0], ["M9", 222.4, 281.0], ["M9", 265.6, 269.0], ["M9", 265.6, 275.0], ["M9", 265.6, 281.0], ["M9", 308.8, 269.0], ["M9", 308.8, 275.0], ["M9", 308.8, 281.0], ["M9", 352.0, 269.0], ["M9", 352.0, 275.0], ["M9", 352.0, 281.0],
]
sources.VSS = [
  ["M9", 25.6, 19.0], ["M9", 25.6, 25.0], ["M9", 25.6, 31.0], ["M9", 68.8, 19.0], ["M9", 68.8, 25.0], ["M9", 68.8, 31.0], ["M9", 112.0, 19.0], ["M9", 112.0, 25.0], ["M9", 112.0, 31.0], ["M9", 155.2, 19.0], ["M9", 155.2, 25.0], ["M9", 155.2, 31.0], ["M9", 198.4, 19.0], ["M9", 198.4, 25.0], ["M9", 198.4, 31.0], ["M9", 241.6, 19.0], ["M9", 241.6, 25.0], ["M9", 241.6, 31.0], ["M9", 284.8, 19.0], ["M9", 284.8, 25.0], ["M9", 284.8, 31.0], ["M9", 328.0, 19.0], ["M9", 328.0, 25.0], ["M9", 328.0, 31.0], ["M9", 371.2, 19.0], ["M9", 371.2, 25.0], ["M9", 371.2, 31.0],
  ["M9", 25.6, 69.0], ["M9", 25.6, 75.0], ["M9", 25.6, 81.0], ["M9", 68.8, 69.0], ["M9", 68.8, 75.0], ["M9", 68.8, 81.0], ["M9", 112.0, 69.0], ["M9", 112.0, 75.0], ["M9", 112.0, 81.0], ["M9", 155.2, 69.0], ["M9", 155.2, 75.0], ["M9", 155.2, 81.0], ["M9", 198.4, 69.0], ["M9", 198.4, 75.0], ["M9", 198.4, 81.0], ["M9", 241.6, 69.0], ["M9", 241.6, 75.0], ["M9", 241.6, 81.0], ["M9", 284.8, 69.0], ["M9", 284.8, 75.0], ["M9", 284.8, 81.0], ["M9", 328.0, 69.0], ["M9", 328.0, 75.0], ["M9", 328.0, 81.0], ["M9", 371.2, 69.0], ["M9", 371.2, 75.0], ["M9", 371.2, 81.0],
  ["M9", 25.6, 119.0], ["M9", 25.6, 125.0], ["M9", 25.6, 131.0], ["M9", 68.8, 119.0], ["M9", 68.8, 125.0], ["M9", 68.8, 131.0], ["M9", 112.0, 119.0], ["M9", 112.0, 125.0], ["M9", 112.0, 131.0], ["M9", 155.2, 119.0], ["M9", 155.2, 125.0], ["M9", 155.2, 131.0], ["M9", 198.4, 119.0], ["M9", 198.4, 125.0], ["M9", 198.4, 131.0], ["M9", 241.6, 119.0], ["M9", 241.6, 125.0], ["M9", 241.6, 131.0], ["M9", 284.8, 119.0], ["M9", 284.8, 125.0], ["M9", 284.8, 131.0], ["M9", 328.0, 119.0], ["M9", 328.0, 125.0], ["M9", 328.0, 131.0], ["M9", 371.2, 119.0], ["M9", 371.2, 125.0], ["M9", 371.2, 131.0],
  ["M9", 25.6, 169.0], ["M9", 25.6, 175.0], ["M9", 25.6, 181.0], ["M9", 68.8, 169.0], ["M9", 68.8, 175.0], ["M9", 68.8, 181.0], ["M9", 112.0, 169.0], ["M9", 112.0, 175.0], ["M9", 112.0, 181.0], ["M9", 155.2, 169.0], ["M9", 155.2, 175.0], ["M9", 155.2, 181.0], ["M9", 198.4, 169.0], ["M9", 198.4, 175.0], ["M9", 198.4, 181.0], ["M9", 241.6, 169.0], ["M9", 241.6, 175.0], ["M9", 241.6, 181.0], ["M9", 284.8, 169.0], ["M9", 284.8, 175.0], ["M9", 284.8, 181.0], ["M9", 328.0, 169.0], ["M9", 328.0, 175.0], ["M9", 328.0, 181.0], ["M9", 371.2, 169.0], ["M9", 371.2, 175.0], ["M9", 371.2, 181.0],
  ["M9", 25.6, 219.0], ["M9", 25.6, 225.0], ["M9", 25.6, 231.0], ["M9", 68.8, 219.0], ["M9", 68.8, 225.0], ["M9", 68.8, 231.0], ["M9", 112.0, 219.0], ["M9", 112.0, 225.0], ["M9", 112.0, 231.0], ["M9", 155.2, 219.0], ["M9", 155.2, 225.0], ["M9", 155.2, 231.0], ["M9", 198.4, 219.0], ["M9", 198.4, 225.0], ["M9", 198.4, 231.0], ["M9", 241.6, 219.0], ["M9", 241.6, 225.0], ["M9", 241.6, 231.0], ["M9", 284.8, 219.0], ["M9", 284.8, 225.0], ["M9", 284.8, 231.0], ["M9", 328.0, 219.0], ["M9", 328.0, 225.0], ["M9", 328.0, 231.0], ["M9", 371.2, 219.0], ["M9", 371.2, 225.0], ["M9", 371.2, 231.0],
  ["M9", 25.6, 269.0], ["M9", 25.6, 275.0], ["M9", 25.6, 281.0], ["M9", 68.8, 269.0], ["M9", 68.8, 275.0], ["M9", 68.8, 281.0], ["M9", 112.0, 269.0], ["M9", 112.0, 275.0], ["M9", 112.0, 281.0], ["M9", 155.2, 269.0], ["M9", 155.2, 275.0], ["M9", 155.2, 281.0], ["M9", 198.4, 269.0], ["M9", 198.4, 275.0], ["M9", 198.4, 281.0], ["M9", 241.6, 269.0], ["M9", 241.6, 275.0], ["M9", 241.6, 281.0], ["M9", 284.8, 269.0], ["M9", 284.8, 275.0], ["M9", 284.8, 281.0], ["M9", 328.0, 269.0], ["M9", 328.0, 275.0], ["M9", 328.0, 281.0], ["M9", 371.2, 269.0], ["M9", 371.2, 275.0], ["M9", 371.2, 281.0],
]
