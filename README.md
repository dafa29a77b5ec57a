# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Routed top level of Klamath-UOC](doc/img/klamath_uoc.png)

*The routed top of run 20261221-klamath_uoc-final (layout of commit aa0d4ca), with 32 router violations left, most of them at the spine edges of `u_bank0` and `u_bank2`. The band carries the lookups from the west and the fill bus from the strip, and the return crosses `u_fill` on M7 between the top's M7 straps. `doc/img/uoc_bank.png` and `doc/img/uoc_fill.png` show the signed-off partitions (runs 20261220-uoc_bank-route and 20261221-uoc_fill-port-compare).*

## Targets and results

Measured figures come from the runs named in the last column (records in `runs/`). Figures through an SRAM rest on the kit's typical-only model and are estimates. `uoc_bank` and `uoc_fill` are signed off. `klamath_uoc` is built on their views: its layout is that of commit aa0d4ca, and its sign-off run read the SDCs of commit aff3e20, which budget the partitions' scan ports again (the layout's flow ran without those budgets).

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
| Sign-off verdict | `uoc_bank` | SIGNOFF PASS | SIGNOFF PASS | `make signoff-uoc_bank` on the layout of run 20261220-uoc_bank-route, run again after the fill partition's RTL change |
| Sign-off verdict | `uoc_fill` | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/uoc_fill.toml --record`, run 20261221-uoc_fill-port-compare |
| Sign-off verdict | `klamath_uoc` | SIGNOFF PASS | FAIL: slack, slew, IR drop, routing (32 router violations), LVS (4 shorts) and DRC (14 markers) are open rows of `signoff/pending`; `levels` failed because the bank's sign-off result predated the fill partition's RTL change (run again afterwards, see Status), and `structure` and `crossings` only on their stale pending rows, since removed; the other 20 checks pass, among them function, gate-level bench, equivalence, clocks, constraints, exceptions, coverage and mutants | `make signoff-klamath_uoc`, run 20261221-klamath_uoc-final |
| Core clock `clk`, setup at SS | `uoc_bank`, `uoc_fill`, top | 1.25 ns, no negative slack | +2.0 ps, +11.2 ps, -39.5 ps (sign-off) | runs 20261220-uoc_bank-route, 20261221-uoc_fill-port-compare, 20261221-klamath_uoc-final |
| Hold at FF | `uoc_bank`, `uoc_fill`, top | no negative slack | +2.6 ps, +2.2 ps, +0.3 ps in functional mode, -23.7 ps in shift mode (`rst_n` through the reset bypass) (sign-off) | same runs |
| Clock uncertainty, derates | all | setup 40 ps, hold 10 ps, 5% OCV | in every SDC; the `sdc` check passes at every level | `signoff run`, `signoff run --early` in CI |
| Port registers' skew at SS | `uoc_bank`, `uoc_fill` | at most 62.5 ps | 23.5 ps, 14.4 ps | sign-off `clocks` check |
| Partition clocks against the top's registers | top | balanced | on the routed top at SS the registers of `u_fill` stand 9 ps, of `u_bank0` and `u_bank1` 7 and 9 ps, and of `u_bank2` and `u_bank3` 28 and 30 ps before the top's mean (461.5 ps) | sign-off's SS extraction of run 20261221-klamath_uoc-final, pin arrival plus the view's latency |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | 5, 5, 5, 5 | bench, workload run |
| Throughput | top | 8 micro-ops per cycle | 8.000 | bench, workload run |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | 52.0%, 54.0% at the floorplan | `make check-floorplan-LEVEL` |
| Plain channels between partitions | top | at most 12 um | band 10.78 um, beside `u_fill` 2.7 um | floorplan of run 20261221-klamath_uoc-final |
| Keep-out 24 x 24 um through M7 | top | northeast corner | placement blockage and M1 to M7 obstructions | `make check-floorplan-klamath_uoc` |
| SLVT cells | each level | at most 25% | 0% at every level (final layouts) | `make check-vt-LEVEL` |
| Static IR drop | `uoc_bank`, `uoc_fill`, top | 1.0%, 1.0%, 2.0% | 0.34%, 0.61%, 3.37% (VDD), 2.60% (VSS) | sign-off `ir` check |
| Port budgets (specification's) | top | lookups 450 ps, fills 625 ps, snoops and evictions 675 ps, return 500 ps, AHB-Lite 1,000 ps | in the top's SDC with `at_mean_arrival`; the fill port misses by up to 41.5 ps on the flow's extraction of the top | `signoff run --early`, CI; run 20261221-klamath_uoc-final |
| Cells at synthesis (bar 1.5 times the plan) | `uoc_bank`, `uoc_fill`, top | 38,000, 36,000, 28,000 planned | 13,216, 8,215, 5,271 | sign-off `size` check |
| DRC, LVS, routing | `uoc_bank`, `uoc_fill`, top | clean | clean, clean; the top has 32 router violations, 14 DRC markers and 4 LVS shorts, all at the banks' spine edges and `u_fill`'s corners | sign-off runs |
| Testbench, twelve runs, RTL and gates | each level | pass | pass on RTL and on the final netlists at every level | `signoff run signoff/LEVEL.toml` |
| Line and branch coverage | each level | at least 90% | top 99.5% and 99.0%, bank 100% and 100%, fill 98.3% and 97.5% | `signoff run --only coverage`, CI |
| Mutants caught | each level | 26 of 30, 14 of 20 in control | top 26 (18), bank 28 (20), fill 29 (20) | `signoff run --only mutants`, CI |
| Four-state reset check | top | no unknown control output | pass | `make check-xprop` |
| Scan shift through every chain | each level | pass | pass on the final netlists of every level | `make check-scan-LEVEL` |
| Flat timing across the levels | top with partitions | no negative slack | func SS setup -54.6 ps (fill port into `u_fill`), hold +4.1 ps; func FF, shift SS and shift FF pass (FF hold +2.2 ps) | `make check-flat-timing`, run 20261221-klamath_uoc-final |
| Coherence models | fill and coherence protocol | pass, and fail with each decision off | pass (670,092 and 998,634 states) | `make model` |

## Status

Not signed off. The design counts as signed off only when one run of `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass. `uoc_bank` and `uoc_fill` pass their whole sign-off runs. Every other miss is a row of `signoff/pending` with its figure. Open:

- `klamath_uoc` (run 20261221-klamath_uoc-final): the whole sign-off run fails. Setup misses by 39.5 ps at SS on 12 inputs of `u_fill` from the fill port: the fill bus crosses the band's 130 um without cells, as the plan has it, on M4 and M3, and its repeaters are sized on the placement estimate, which reads those stages as met. The held fill's compare inside `u_fill` no longer limits it (that was -108.3 ps).
- Shift-mode hold misses by 23.7 ps at FF from `rst_n` through the reset bypass to `u_reset.trunk_n`. The flow reads the functional SDC, whose hold exception on `rst_n` kept this path from the flow's hold repair. That exception now names the reset synchronizer's flops only (commit 1ca7335), as the shift SDC's does; `signoff run --only sdc,exceptions,constrained,slack,crossings` on the final layout gave the same functional figures with it, and the flow has not run with it yet.
- 92 pins over the slew limit at SS, the worst the return ports `uop1_data[248]` to `[253]` east of `u_fill` (530 ps).
- Routing ends with 32 violations after 12 iterations (689 before the micro-op ports were moved off the M7 straps, 3 in the route before this one), at the spine edges of `u_bank0` and `u_bank2`, where wires run into the bank's edge. They give the 4 LVS shorts and the 14 DRC markers. A re-route of the leftover nets on the routed database started over the whole design and was stopped.
- IR drop 3.37% on VDD and 2.60% on VSS against 2.0% (7.32% and 6.00% before), at the ends of the band's row islands, where the band's M6 pair stops at the last M7 strap that it crosses.
- The layout was built with the SDCs of commit aa0d4ca, which left the partitions' scan ports without budgets; the sign-off run read those of commit aff3e20. With those two SDC changes the top's stages are out of date against the committed files and have to be run again.
- The first whole sign-off run of `klamath_uoc` failed `levels`: the bank's sign-off result predated the RTL change in `uoc_fill`, which its bench reaches through the top. `make signoff-uoc_bank` ran again afterwards on the same bank layout: SIGNOFF PASS (28 checks), and `signoff run signoff/klamath_uoc.toml --only levels` then passed.
- Flat timing fails at func SS only (-54.6 ps, the same fill-port paths), and passes at func FF, shift SS and shift FF (run 20261221-klamath_uoc-final).
- `make signoff` has not run as one command from a clean checkout. Its steps were run one by one on this build folder.

RTL freeze: the RTL was frozen at commit b9ded19. From there on an RTL change needs a reason from a report, a review or a failing test. Changes since: commit 4f118e6 (`uoc_fill`: the kill compare of a fill held on the port reads the port's page and line registered at the last edge), for the top's sign-off report of func SS setup -108.3 ps from `fill_ppage[39]` through that compare to `u_path.f1_valid`.

## Known weaknesses

- Mutant survivors that no test at the ports can catch (the bars are met). Equivalent in the design: two wait counters that count in another order but reach 16 at the same cycle (bank and top draws), and a lost round-robin reset at one index, since the fill partition is held in reset for two edges. Invisible at the ports: the control-register read-data sampling instant within one access, extra reads of inclusion SRAM 1, return data that loads while `uopN_valid` is 0, and a kill of an incoming bank write in the same cycle, which `uoc_fill` never sends. Out of reach: bit 27 of the read-only HITS counter, 67 million cycles away.
- The testbench reads the specification's loose bounds where it is silent: a fill is taken as visible after 100 idle cycles, the walk bound is checked with 4 cycles of slack, and the order of outcomes around the edges of a reset is left free.
- The Murphi models cover one bank, one set of two ways and one window half, with small limits on the number of requests (see the coherence models note).
- Two defences of the AHB-Lite crossing, the settle window after `ahb_hresetn` and the rule that the `clk` side serves a request only after seeing it low since its own reset, were shown necessary by reasoning only: the top's own phase sweep still passed with either removed, so no test yet shows their hazard.
- The scan shift check tests shift only, not capture. The top's check covers the top's own four chains, with the partitions as black boxes, and each partition's chains are checked at its own level.
- Hold inside the partitions has little margin on their own: +2.6 ps in `uoc_bank` and +2.2 ps in `uoc_fill` at FF, against the 6 ps that their flows aim for. Flat timing reads +2.2 ps at FF across the levels.
- The partitions' clock pins are balanced to the top's registers on the placement estimate at SS, with clock wires taken at M5's resistance, and `u_fill`'s registers are aimed 30 ps later on purpose. On the routed top they land where the routed clock wires put them; no stage balances them again after routing (run 20261221-klamath_uoc-band: `u_fill` came 19 ps later than before, not 30).
- The common port placer (`flow/scripts/place_ports.tcl`) keeps ports off supply straps only where they touch the north or east die edge, the edges that the partitions' ports use. The top's port script adds its own test for straps that run toward any edge, which the micro-op ports on the south edge needed, and repeats the placer's track filter to do so; mending the common placer would rebuild the signed-off partitions.
- The top's fill bus crosses the band's 130 um without cells, as the plan has it. Its drivers there are sized up by rule (BUFx12f at the strip, BUFx6f at the west end), since repair sizes them on the placement estimate. The band's 10.8 um carry 363 fill bits and cannot hold them on M4 and M6 alone, so CUGR puts some on M2 and M3, and splits some along the band into 4 um pieces on M4 with steps down to M2 between them; such a net had 41 fF and 377 ps of slew at its far end (run 20261221-klamath_uoc-band). CUGR gave the same routes with its resistance-aware option and with region adjustments, and the flow has no way to hold a net to a layer.
- Detailed routing leaves violations where the top meets the partitions' dense pin edges: the M6 pins of `u_bank0` and `u_bank2` at the spine, and the M7 return pins under `u_fill`, where a return net that finds its pin's track taken just above `u_fill` steps across on M6 inside `u_fill`. Their number changes from build to build (3, 32 and 103 in the last three complete builds) with no change near those edges. A re-route of the leftover nets on the routed database started over the whole design.
- The resizer cannot read CUGR's routes, so the top gets no timing repair after global routing, and the return nets' guides across `u_fill` are drawn again by script before detailed routing.
- A flow stage is redone when the content of a file that its variables name changes, not when a script that such a file sources changes. `flow/klamath_uoc/post_cts.tcl` repeats the repair steps of `flow/scripts/post_cts.tcl`, which the partitions' built stages depend on.

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the coherence protocol (outside CI) |
| `make test` | the checks that CI runs (`.ci/run` calls it) |
| `make place` | synthesis, floorplan and placement of every level |
| `make finish` | every level through routing to GDS |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks; `make -j2 signoff` builds and signs off the two partitions side by side (about 4.5 hours on this machine's 15 cores) |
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
