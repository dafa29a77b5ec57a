# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Placed top level of Klamath-UOC](doc/img/klamath_uoc.png)

*The placed top level.*

## Targets and results

Measured figures come from the runs at commits up to 2d8e192, named in the last column (records in `runs/`). Figures through an SRAM rest on the kit's typical-only model and are estimates. `uoc_fill` is signed off; `uoc_bank` is globally routed and `klamath_uoc` is globally routed on views of the routed `uoc_fill` and the placed `uoc_bank`, so their timing is from global-route parasitics.

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
| Sign-off verdict | `uoc_fill` | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/uoc_fill.toml`, run 20261220-uoc_fill-route |
| Sign-off verdict | `uoc_bank` | SIGNOFF PASS | FAIL, no routed database yet (listed in `signoff/pending`) | run 20261220-uoc_bank-route |
| Sign-off verdict | `klamath_uoc` | SIGNOFF PASS | FAIL: no final database (detailed routing stopped at 893 router violations); a run without the function group leaves every other miss open in `signoff/pending` | run 20261220-klamath_uoc-route |
| Core clock `clk`, setup at SS | `uoc_fill`, `uoc_bank`, top | 1.25 ns, no negative slack | +0.5 ps (routed, extracted), 0.0 ps (global route), -154.8 ps (global route) | runs 20261220-uoc_fill-route, -uoc_bank-route, -klamath_uoc-route |
| Hold at FF | `uoc_fill`, `uoc_bank`, top | no negative slack | +0.7 ps, +5.6 ps, -73.2 ps (SS) | same runs |
| Clock uncertainty, derates | all | setup 40 ps, hold 10 ps, 5% OCV | in every SDC; the `sdc` check passes at every level | `signoff run --early`, CI |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | 5, 5, 5, 5 | bench, workload run |
| Throughput | top | 8 micro-ops per cycle | 8.000 | bench, workload run |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | 52.0%, 54.0% at the floorplan | `make check-floorplan-LEVEL` |
| Plain channels between partitions | top | at most 12 um | band 11.86 um, beside `u_fill` 4.12 um | `make check-floorplan-klamath_uoc` |
| Keep-out 24 x 24 um through M7 | top | northeast corner | placement blockage and M1 to M7 obstructions | `make check-floorplan-klamath_uoc` |
| SLVT cells | each level | at most 25% | 0% | `make check-vt-LEVEL` |
| Static IR drop | `uoc_fill`, `uoc_bank`, top | 1.0%, 1.0%, 2.0% | 0.63%, not yet run, not yet run | `signoff run signoff/uoc_fill.toml` |
| Port budgets (specification's) | top | lookups 450 ps, fills 625 ps, snoops and evictions 675 ps, return 500 ps, AHB-Lite 1,000 ps | in the top's SDC with `at_mean_arrival`; met only where top setup is met | `signoff run --early`, CI |
| Cells at synthesis (bar 1.5 times the plan) | `uoc_bank`, `uoc_fill`, top | 38,000, 36,000, 28,000 planned | 13,117, 8,256, 5,276 | flow synthesis, run 20261220-bank-depth |
| DRC, LVS, routing | `uoc_fill` | clean | clean | `signoff run signoff/uoc_fill.toml` |
| Testbench, twelve runs, RTL and gates | each level | pass | pass on RTL at every level; pass on the `uoc_fill` netlists | `signoff run signoff/LEVEL.toml` |
| Line and branch coverage | each level | at least 90% | top 99.5% and 99.0%, bank 100% and 100%, fill 98.3% and 97.4% | `signoff run --only coverage`, CI |
| Mutants caught | each level | 26 of 30, 14 of 20 in control | top 26 (18), bank 28 (20), fill 29 (20) | `signoff run --only mutants`, CI |
| Four-state reset check | top | no unknown control output | pass | `make check-xprop` |
| Scan shift through every chain | each level | pass | bank and fill pass on placed netlists; top not yet run | `make check-scan-LEVEL` |
| Flat timing across the levels | top with partitions | no negative slack | not yet run: needs routed netlists of every level | `make check-flat-timing` |
| Coherence models | fill and coherence protocol | pass, and fail with each decision off | pass (670,092 and 998,634 states) | `make model` |

## Status

Not signed off. The design counts as signed off only when one run of `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass. Today `uoc_fill` passes; every other miss is a row of `signoff/pending` with its figure. Open:

- `uoc_bank`: detailed routing, the timing ECO, GDS, views and its whole sign-off run. The first detailed route stopped at six router markers between abutted SRAMs and at the clock pin; the floorplan now keeps the SRAMs apart and the clock pin clear, and routes globally with no overflow.
- `klamath_uoc`: 9,250 global-route overflow in the band where the lookups and the fill bus meet the spines, setup -154.8 ps and hold -73.2 ps on global-route parasitics, fill-port buffers too far from their pins (560 to 723 ps slew), and partition clock pins arriving 288 to 684 ps against about 450 ps at the top's registers. It must be rebuilt on the routed bank views.
- Flat timing, the top's scan shift check and the hand-off views of the bank and the top.

RTL freeze: the RTL was frozen at commit b9ded19. From there on an RTL change needs a reason from a report, a review or a failing test.

## Known weaknesses

- Mutant survivors that no test at the ports can catch (the bars are met). Equivalent in the design: two wait counters that count in another order but reach 16 at the same cycle (bank and top draws), and a lost round-robin reset at one index, since the fill partition is held in reset for two edges. Invisible at the ports: the control-register read-data sampling instant within one access, extra reads of inclusion SRAM 1, return data that loads while `uopN_valid` is 0, and a kill of an incoming bank write in the same cycle, which `uoc_fill` never sends. Out of reach: bit 27 of the read-only HITS counter, 67 million cycles away.
- The testbench reads the specification's loose bounds where it is silent: a fill is taken as visible after 100 idle cycles, the walk bound is checked with 4 cycles of slack, and the order of outcomes around the edges of a reset is left free.
- The Murphi models cover one bank, one set of two ways and one window half, with small limits on the number of requests (see the coherence models note).
- Two defences of the AHB-Lite crossing, the settle window after `ahb_hresetn` and the rule that the `clk` side serves a request only after seeing it low since its own reset, were shown necessary by reasoning only: the top's own phase sweep still passed with either removed, so no test yet shows their hazard.
- The scan shift check tests shift only, not capture, and checks each partition's chains at its own level, not through the top's scan ports.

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
| `tb/` | top-level testbench, its reference model, the four-state reset bench and SRAM models |
| `model/` | Murphi models of the coherence protocol |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts, and constraints by mode |
| `designs/` | design descriptions of each level |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | the project's own checks |
| `tests/cases/`, `tests/fixtures/` | test inputs written here, and files taken from elsewhere |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | plan, interface specification, design review, budgets, floorplan and integration notes |
