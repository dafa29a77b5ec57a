# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Placed top level of Klamath-UOC](doc/img/klamath_uoc.png)

*The placed top level.*

## Targets and results

Measured figures come from commit 57e6b0c. Timing is from placement at SS with ideal clocks, before the clock tree, so it is an estimate. Figures through an SRAM rest on its typical-only model.

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
| Core clock `clk` | all | 800 MHz (1.25 ns) at SS, 0.63 V, 100 C | setup WNS -24.0 ps, +3.2 ps, -43.1 ps at placement | run 20261220-place |
| AHB-Lite clock `hclk`, scan shift | top | 500 MHz, 100 MHz | not yet run | |
| Clock uncertainty | all | setup 40 ps, hold 10 ps | not yet run | |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | 5, 5, 5, 5 | bench, `signoff run signoff/LEVEL.toml --only bench` |
| Throughput | top | 8 micro-ops per cycle | 8.000 | bench, workload run |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | 52.6%, 55.1% after placement | run 20261220-place |
| Plain channels between partitions | top | at most 12 um | band 11.88 um, beside `u_fill` 4.16 um | `make check-floorplan-klamath_uoc` |
| SLVT cells | each level | at most 25% | 0% at placement | run 20261220-place |
| Static IR drop | `uoc_bank`, `uoc_fill`, top | 1.0%, 1.0%, 2.0% (3% per rail in all) | not yet run | |
| Input and ready budget, fills | top | 625 ps | worst top path at placement, -43.1 ps | run 20261220-place |
| Other port budgets | top | lookups 450 ps, snoops and evictions 675 ps, return 500 ps, AHB-Lite 1,000 ps | not yet run with a clock tree | |
| Cells at synthesis (bar 1.5 times the plan) | `uoc_bank`, `uoc_fill`, top | 38,000, 36,000, 28,000 planned | 13,117, 8,258, 5,276 | run 20261220-bank-depth, flow synthesis |
| Setup and hold, every mode and corner, with parasitics | each level, and flat | no negative slack | not yet run | |
| DRC and LVS | each level | clean | not yet run | |
| Testbench, twelve runs | each level | pass | pass | bench, `signoff run signoff/LEVEL.toml --only bench` |
| Line and branch coverage | each level | at least 90% | top 99.5% and 99.0%, bank 100% and 100%, fill 98.3% and 97.4% | `signoff run signoff/LEVEL.toml --only coverage` |
| Mutants caught | each level | 26 of 30, 14 of 20 in control | top 25 (15), bank 22 (19), fill 24 (16) | `signoff run signoff/LEVEL.toml --only mutants`, `signoff/pending` |
| Four-state reset check | top | no unknown control output | pass | `make check-xprop` |
| Scan shift through every chain | each level | pass | bank and fill pass on the placed netlist, top not yet run | `make check-scan-LEVEL` |
| Coherence models | fill and coherence protocol | pass, and fail with each decision off | pass (670,092 and 998,634 states) | `make model` |
| Sign-off verdict | every level | SIGNOFF PASS | not yet run | |

## Status

Nothing is signed off. The design counts as signed off only when one run of `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass. All three levels are placed, and routing is in progress. Open items:

- setup at placement: the bank's kill path (-24.0 ps) and the top's fill bus into `u_fill` (-43.1 ps), which needs repeaters in the band
- the top's global route, which did not finish at placement
- mutants below the bar at every level (listed in `signoff/pending`)
- clock tree, routing, extraction, DRC, LVS, static IR drop, flat timing and the testbench on netlists, none yet run
- the scan shift check on the top

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the coherence protocol (outside CI) |
| `make test` | the checks that CI runs (`.ci/run` calls it) |
| `make place` | synthesis, floorplan and placement of every level |
| `make finish` | every level through routing to GDS |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks |
| `make check-own` | the project's own checks: four-state reset, scan shift, flat timing, SLVT share |
| `make check-floorplan-LEVEL` | the placed level against its floorplan and scan targets |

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
