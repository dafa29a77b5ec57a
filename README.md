# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Routed top level of Klamath-UOC](doc/img/klamath_uoc.png)

*The routed top of run 20261220-klamath_uoc-final (commit c74c0f6), with 689 router violations left along the south edge under `u_fill`. The band carries the lookups from the west and the fill bus from the strip, and the return crosses `u_fill` on M7. `doc/img/uoc_bank.png` and `doc/img/uoc_fill.png` show the signed-off partitions (runs 20261220-uoc_bank-route and -uoc_fill-route).*

## Targets and results

Measured figures come from the runs at commits up to c74c0f6, named in the last column (records in `runs/`). Figures through an SRAM rest on the kit's typical-only model and are estimates. `uoc_bank` and `uoc_fill` are signed off. `klamath_uoc` is rebuilt on their views and routed with 689 router violations left, and its figures are from its extracted layout after the timing ECO.

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
| Sign-off verdict | `uoc_bank` | SIGNOFF PASS | SIGNOFF PASS | `make signoff-uoc_bank`, run 20261220-uoc_bank-route |
| Sign-off verdict | `uoc_fill` | SIGNOFF PASS | SIGNOFF PASS | `make signoff-uoc_fill`, run 20261220-uoc_fill-route |
| Sign-off verdict | `klamath_uoc` | SIGNOFF PASS | FAIL on its first GDS: routing, DRC (81 markers), LVS (4 shorts), slack, slew, IR drop, 42 unread inputs and one unlisted crossing fail, each a row of `signoff/pending`; function, gate-level bench, equivalence, clocks, constraints and the macro checks pass | `make signoff-klamath_uoc`, run 20261220-klamath_uoc-final |
| Core clock `clk`, setup at SS | `uoc_bank`, `uoc_fill`, top | 1.25 ns, no negative slack | +2.0 ps, +0.5 ps, -108.3 ps (sign-off) | runs 20261220-uoc_bank-route, -uoc_fill-route, -klamath_uoc-final |
| Hold at FF | `uoc_bank`, `uoc_fill`, top | no negative slack | +2.6 ps, +0.7 ps, -11.9 ps (sign-off) | same runs |
| Clock uncertainty, derates | all | setup 40 ps, hold 10 ps, 5% OCV | in every SDC; the `sdc` check passes at every level | `signoff run`, `signoff run --early` in CI |
| Port registers' skew at SS | `uoc_bank`, `uoc_fill` | at most 62.5 ps | 23.5 ps, 16.1 ps | sign-off `clocks` check |
| Partition clocks against the top's registers | top | balanced | partitions' registers 471 to 505 ps, top's mean 487 ps at SS | run 20261220-klamath_uoc-final |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | 5, 5, 5, 5 | bench, workload run |
| Throughput | top | 8 micro-ops per cycle | 8.000 | bench, workload run |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | 52.0%, 54.0% at the floorplan | `make check-floorplan-LEVEL` |
| Plain channels between partitions | top | at most 12 um | band 10.78 um, beside `u_fill` 4.02 um | `make check-floorplan-klamath_uoc`, 29 of 29 |
| Keep-out 24 x 24 um through M7 | top | northeast corner | placement blockage and M1 to M7 obstructions | `make check-floorplan-klamath_uoc` |
| SLVT cells | each level | at most 25% | 0% at every level (final layouts) | `make check-vt-LEVEL` |
| Static IR drop | `uoc_bank`, `uoc_fill`, top | 1.0%, 1.0%, 2.0% | 0.34%, 0.63%, 7.32% | sign-off `ir` check |
| Port budgets (specification's) | top | lookups 450 ps, fills 625 ps, snoops and evictions 675 ps, return 500 ps, AHB-Lite 1,000 ps | in the top's SDC with `at_mean_arrival`; the fill port misses by up to 111.2 ps on the extracted top | `signoff run --early`, CI |
| Cells at synthesis (bar 1.5 times the plan) | `uoc_bank`, `uoc_fill`, top | 38,000, 36,000, 28,000 planned | 13,216, 8,256, 5,276 | sign-off `size` check |
| DRC, LVS, routing | `uoc_bank`, `uoc_fill`, top | clean | clean, clean; the top has 689 router violations, 81 DRC markers and 4 LVS shorts | sign-off runs |
| Testbench, twelve runs, RTL and gates | each level | pass | pass on RTL and on the final netlists at every level | `signoff run signoff/LEVEL.toml` |
| Line and branch coverage | each level | at least 90% | top 99.5% and 99.0%, bank 100% and 100%, fill 98.3% and 97.4% | `signoff run --only coverage`, CI |
| Mutants caught | each level | 26 of 30, 14 of 20 in control | top 26 (18), bank 28 (20), fill 29 (20) | `signoff run --only mutants`, CI |
| Four-state reset check | top | no unknown control output | pass | `make check-xprop` |
| Scan shift through every chain | each level | pass | pass on the final netlists of every level | `make check-scan-LEVEL` |
| Flat timing across the levels | top with partitions | no negative slack | func SS setup -142.7 ps, hold -25.2 ps; func FF +107.5 / +0.4 ps; shift misses (chain 23 timed against `clk`) | `make check-flat-timing`, run 20261221-flat-timing |
| Coherence models | fill and coherence protocol | pass, and fail with each decision off | pass (670,092 and 998,634 states) | `make model` |

## Status

Not signed off. The design counts as signed off only when one run of `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass. `uoc_bank` and `uoc_fill` pass their whole sign-off runs. Every other miss is a row of `signoff/pending` with its figure. Open:

- `klamath_uoc`: detailed routing ends with 689 violations, 560 of them M6 shorts at the south edge under `u_fill`, where the router leaves the M7 return pins through a via down. Earlier routes stalled at 349, 412 and 614. The pins' access points and longer M7 pins are the next things to try.
- Setup at the top: -111.2 ps on the fill bus from the strip to `u_fill`, and hold -9.5 ps at FF on one lookup input, on the extracted layout.
- The top's first GDS (run 20261220-klamath_uoc-final) has 689 router violations, and its whole sign-off run fails on them (4 LVS shorts), on setup (-108.3 ps on the fill bus) and hold (-11.9 ps at FF on one lookup input), on 117 pins over the slew limit, on 7.32% IR drop at the band's east end, on 42 AHB-Lite inputs that the slave does not read and need an [[allow]] entry, and on scan chain 23, whose ports the top's SDC times against `clk` while its flops run on `hclk`. DRC reports 81 markers in six rule classes where the router left violations.
- Flat timing fails in every mode and corner (run 20261221-flat-timing), on the same fill-bus and lookup paths and, in shift mode, on chain 23, whose scan ports the top's shift SDC times against `clk` while its flops run on `hclk`. The top's extraction leaves its input ports' nets unannotated for the flat read.
- `make signoff` has not run as one command from a clean checkout. Its steps were run one by one on this build folder: the partitions' flows, their sign-off runs (`make signoff-uoc_bank`, `make signoff-uoc_fill`) and their own checks.

RTL freeze: the RTL was frozen at commit b9ded19. From there on an RTL change needs a reason from a report, a review or a failing test.

## Known weaknesses

- Mutant survivors that no test at the ports can catch (the bars are met). Equivalent in the design: two wait counters that count in another order but reach 16 at the same cycle (bank and top draws), and a lost round-robin reset at one index, since the fill partition is held in reset for two edges. Invisible at the ports: the control-register read-data sampling instant within one access, extra reads of inclusion SRAM 1, return data that loads while `uopN_valid` is 0, and a kill of an incoming bank write in the same cycle, which `uoc_fill` never sends. Out of reach: bit 27 of the read-only HITS counter, 67 million cycles away.
- The testbench reads the specification's loose bounds where it is silent: a fill is taken as visible after 100 idle cycles, the walk bound is checked with 4 cycles of slack, and the order of outcomes around the edges of a reset is left free.
- The Murphi models cover one bank, one set of two ways and one window half, with small limits on the number of requests (see the coherence models note).
- Two defences of the AHB-Lite crossing, the settle window after `ahb_hresetn` and the rule that the `clk` side serves a request only after seeing it low since its own reset, were shown necessary by reasoning only: the top's own phase sweep still passed with either removed, so no test yet shows their hazard.
- The scan shift check tests shift only, not capture. The top's check covers the top's own four chains, with the partitions as black boxes, and each partition's chains are checked at its own level.
- Hold inside the partitions has little margin on their own: +2.6 ps in `uoc_bank` and +0.7 ps in `uoc_fill` at FF, against the 6 ps that their flows aim for.
- The partitions' clock pins are balanced to the top's registers at SS only. At FF the partitions' registers are about 30 ps after the top's.
- The resizer cannot read CUGR's routes, so the top gets no timing repair after global routing, and the return nets' guides across `u_fill` are drawn again by script before detailed routing.
- A flow stage is redone when the content of a file that its variables name changes, not when a script that such a file sources changes. `flow/klamath_uoc/post_cts.tcl` repeats the repair steps of `flow/scripts/post_cts.tcl`, which the partitions' built stages depend on.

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
| `make signoff-LEVEL` | `signoff run` of one level |
| `make picture-LEVEL` | the layout picture `doc/img/LEVEL.png` from the level's final database |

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
