# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Placed top level of Klamath-UOC](doc/img/klamath_uoc.png)

*The placed top level, from a run that will be named in the table of runs.*

## Targets and results

| Target | Level | Specification | Measured |
|---|---|---|---|
| Core clock `clk` | all | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | not yet run |
| AHB-Lite clock `hclk`, scan shift | top | 500 MHz, 100 MHz | not yet run |
| Clock uncertainty | all | setup 40 ps, hold 10 ps | not yet run |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | not yet run |
| Throughput | top | 8 micro-ops per cycle | not yet run |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | not yet run |
| Plain channels between partitions | top | at most 12 um | not yet run |
| SLVT cells | each level | at most 25% | not yet run |
| Static IR drop | `uoc_bank`, `uoc_fill`, top | 1.0%, 1.0%, 2.0% (3% per rail in all) | not yet run |
| Input budget, lookups | top | 450 ps | not yet run |
| Input and ready budget, fills | top | 625 ps | not yet run |
| Input and ready budget, snoops and evictions | top | 675 ps | not yet run |
| Output budget, micro-op return | top | 500 ps | not yet run |
| AHB-Lite budget, in and out | top | 1,000 ps | not yet run |
| Cells, estimate | `uoc_bank`, `uoc_fill`, top | 19,000, 18,000, 14,000 | not yet run |
| Cells, planned (synthesized at most 1.5 times) | `uoc_bank`, `uoc_fill`, top | 38,000, 36,000, 28,000 | not yet run |
| Setup WNS and TNS, every mode and corner | each level, and flat | 0 or better | not yet run |
| Hold WNS and TNS, every mode and corner | each level, and flat | 0 or better | not yet run |
| DRC and LVS | each level | clean | not yet run |
| Testbench, coverage and mutants | each level | pass | not yet run |
| Sign-off verdict | `uoc_bank` | SIGNOFF PASS | not yet run |
| Sign-off verdict | `uoc_fill` | SIGNOFF PASS | not yet run |
| Sign-off verdict | `klamath_uoc` | SIGNOFF PASS | not yet run |

## Status

Nothing is signed off yet. The design counts as signed off only when one run of `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass. Until then each miss is listed in `signoff/pending` with its figure.

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the coherence protocol (outside CI) |
| `make test` | the checks that CI runs |
| `make place` | synthesis, floorplan and placement of every level |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks |

Build output goes to `build/`, which is not committed.

## Tools

- OpenROAD and OpenROAD-flow-scripts (ORFS) with the ASAP7 platform
- Yosys with `read_slang`
- Verilator and Icarus Verilog
- KLayout
- rumur, from the Debian package
- `signoff`, the installed sign-off command. Only SIGNOFF PASS counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM models |
| `model/` | reference model and Murphi models |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts, and constraints by mode |
| `designs/` | design descriptions of each level |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | the project's own checks |
| `tests/cases/`, `tests/fixtures/` | test inputs written here, and files taken from elsewhere |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | plan, interface specification, design review, budgets, floorplan and integration notes |
