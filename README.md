# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Routed top level of Klamath-UOC](doc/img/klamath_uoc.png)

*The routed top of commit c5b2355's layout (run 20261221-make-signoff), with 2 router violations left at the spine edge of `u_bank0`. The band carries the lookups from the west and the fill bus from the strip, and the return crosses `u_fill` on M7 between the top's M7 straps. `doc/img/uoc_bank.png` and `doc/img/uoc_fill.png` show the signed-off partitions, whose layouts the same run rebuilt unchanged.*

## Targets and results

Measured figures come from the runs named in the last column (records in `runs/`). Figures through an SRAM rest on the kit's typical-only model and are estimates. The current figures come from run 20261221-make-signoff: `make -j2 signoff` in a fresh clone, whose layouts are those of commit c5b2355 (the partitions' layouts are the same as in runs 20261220-uoc_bank-route and 20261221-uoc_fill-port-compare; their netlists are identical) and whose top was signed off at commit 6e23d59, which changed the top's ECO stage only. `uoc_bank` and `uoc_fill` are signed off; `klamath_uoc` is not.

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
| Sign-off verdict | `uoc_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 20261221-make-signoff |
| Sign-off verdict | `uoc_fill` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 20261221-make-signoff; recorded with `--record` in run 20261221-uoc_fill-port-compare |
| Sign-off verdict | `klamath_uoc` | SIGNOFF PASS | FAIL: 22 checks pass (among them function, bench, gate-level bench, equivalence, rtl, crossings, structure, constraints, exceptions, coverage 99.5% and 99.0%, mutants 26 of 30 and 18 of 20, grid, power, placement, levels, goals); `clocks` fails (clock slew at TT); slack, slew, IR drop, routing (2 router violations), LVS (1 short), DRC (4 markers) and the record are open rows of `signoff/pending` | run 20261221-make-signoff |
| Core clock `clk`, setup at SS | `uoc_bank`, `uoc_fill`, top | 1.25 ns, no negative slack | +2.0 ps, +11.2 ps, -31.8 ps (sign-off; 3 top endpoints, inputs of `u_fill` from the fill port) | run 20261221-make-signoff |
| Hold at FF | `uoc_bank`, `uoc_fill`, top | no negative slack | +2.6 ps, +2.2 ps, +1.2 ps in both modes (sign-off) | run 20261221-make-signoff |
| Clock uncertainty, derates | all | setup 40 ps, hold 10 ps, 5% OCV | in every SDC; the `sdc` check passes at every level | `signoff run`, `signoff run --early` in CI |
| Port registers' skew at SS | `uoc_bank`, `uoc_fill` | at most 62.5 ps | 23.5 ps, 14.4 ps | sign-off `clocks` check |
| Partition clocks against the top's registers | top | balanced | `u_fill`, aimed 30 ps after the others, has its registers at 465.1 ps at SS (pin 297.9 ps plus its view's 167.2 ps), 1.6 ps before the top registers' mean (466.7 ps); the banks were not read on this layout | sign-off's SS timing of run 20261221-make-signoff |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | 5, 5, 5, 5 | bench, workload run |
| Throughput | top | 8 micro-ops per cycle | 8.000 | bench, workload run |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | 52.0%, 54.0% at the floorplan | `make check-floorplan-LEVEL` |
| Plain channels between partitions | top | at most 12 um | band 10.78 um, beside `u_fill` 2.7 um | floorplan, run 20261221-make-signoff |
| Keep-out 24 x 24 um through M7 | top | northeast corner | placement blockage and M1 to M7 obstructions | `make check-floorplan-klamath_uoc` |
| SLVT cells | each level | at most 25% | 0% at every level (final layouts) | `make check-vt-LEVEL` |
| Static IR drop | `uoc_bank`, `uoc_fill`, top | 1.0%, 1.0%, 2.0% | 0.34%, 0.61%, 2.49% on VDD (VSS passes) | sign-off `ir` check, run 20261221-make-signoff |
| Port budgets (specification's) | top | lookups 450 ps, fills 625 ps, snoops and evictions 675 ps, return 500 ps, AHB-Lite 1,000 ps | in the top's SDC with `at_mean_arrival`; the fill port misses by up to 31.8 ps at sign-off | `signoff run --early`, CI; run 20261221-make-signoff |
| Cells at synthesis (bar 1.5 times the plan) | `uoc_bank`, `uoc_fill`, top | 38,000, 36,000, 28,000 planned | 13,216, 8,215, 5,271 | sign-off `size` check |
| DRC, LVS, routing | `uoc_bank`, `uoc_fill`, top | clean | clean, clean; the top has 2 router violations, 4 DRC markers (M6.S.2 in the 0.03 um gap between `u_bank2` and `u_fill` at `u_fill`'s northwest corner, as in the build before) and 1 LVS short (VSS to `net10724`), at the spine edge of `u_bank0` | run 20261221-make-signoff |
| Testbench, twelve runs, RTL and gates | each level | pass | pass on RTL and on the final netlists at every level | `signoff run signoff/LEVEL.toml` |
| Line and branch coverage | each level | at least 90% | top 99.5% and 99.0%, bank 100% and 100%, fill 98.3% and 97.5% | `signoff run --only coverage`, CI |
| Mutants caught | each level | 26 of 30, 14 of 20 in control | top 26 (18), bank 28 (20), fill 29 (20) | `signoff run --only mutants`, CI |
| Four-state reset check | top | no unknown control output | pass | `make check-xprop` |
| Scan shift through every chain | each level | pass | pass on the final netlists of every level | `make check-scan-LEVEL` |
| Flat timing across the levels | top with partitions | no negative slack | func SS setup -75.7 ps (fill port into `u_fill`'s F1 and skid registers and their clock gates), hold +12.3 ps; func FF, shift SS and shift FF pass (FF hold +2.2 ps) | `make check-flat-timing` |
| Coherence models | fill and coherence protocol | pass, and fail with each decision off | pass (670,092 and 998,634 states) | `make model` |

## Status

Not signed off. The design counts as signed off only when one run of `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass. `make -j2 signoff` ran in a fresh clone (run 20261221-make-signoff): `uoc_bank` and `uoc_fill` were rebuilt to GDS and pass their whole sign-off runs, `klamath_uoc` fails, and so does the project's flat timing. Every miss is a row of `signoff/pending` with its figure. Open:

- `klamath_uoc`: SIGNOFF FAIL. 22 checks pass; `clocks` fails and seven checks are open rows, as below.
- Setup misses by 31.8 ps at SS on 3 inputs of `u_fill` from the fill port (`fill_valid` worst, with 128 ps of setup inside `u_fill`). The fill bus crosses the band's plain stretch without cells, as the plan has it; its drivers there are now sized up by rule and `u_fill` is clocked later on purpose, which took the miss from 39.5 ps on 12 endpoints. Hold passes in both modes at every corner (+1.2 ps at FF).
- 2 pins over the slew limit at SS (352 ps), after band-crossing nets that CUGR split into pieces on M4 and M2 (92 pins before).
- Clock slew at TT is 71.6 ps at 51 register clock pins of `u_return0`'s gated clock, against 60 ps. Leaf clusters of at most 25 um, set for a 62.1 ps miss at 9 pins in the build before, made it worse. This check passed in the run before that.
- Routing ends with 2 violations (M6 shorts at `u_bank0`'s spine edge), which give the 1 LVS short and none of the DRC markers; DRC has 4 M6.S.2 markers in the 0.03 um gap between `u_bank2` and `u_fill` at `u_fill`'s northwest corner, as in the build before. The builds before left 3, 32 and 103, at the same edges and under `u_fill`.
- IR drop 2.49% on VDD against 2.0%, at the strip's west end in the band among the fill port's buffers; VSS passes (from 3.37% and 2.60%).
- Flat timing fails at func SS: -75.7 ps, the fill port into `u_fill`'s F1 and skid registers and their clock gates' enables, more than sign-off reads on the top with `u_fill`'s view (-31.8 ps). Func FF, shift SS and shift FF pass (FF hold +2.2 ps).
- `klamath_uoc` has no row in `runs/signoff.csv` while it fails.

RTL freeze: the RTL was frozen at commit b9ded19. From there on an RTL change needs a reason from a report, a review or a failing test. Changes since: commit 4f118e6 (`uoc_fill`: the kill compare of a fill held on the port reads the port's page and line registered at the last edge), for the top's sign-off report of func SS setup -108.3 ps from `fill_ppage[39]` through that compare to `u_path.f1_valid`.

## Known weaknesses

- Mutant survivors that no test at the ports can catch (the bars are met). Equivalent in the design: two wait counters that count in another order but reach 16 at the same cycle (bank and top draws), and a lost round-robin reset at one index, since the fill partition is held in reset for two edges. Invisible at the ports: the control-register read-data sampling instant within one access, extra reads of inclusion SRAM 1, return data that loads while `uopN_valid` is 0, and a kill of an incoming bank write in the same cycle, which `uoc_fill` never sends. Out of reach: bit 27 of the read-only HITS counter, 67 million cycles away.
- The testbench reads the specification's loose bounds where it is silent: a fill is taken as visible after 100 idle cycles, the walk bound is checked with 4 cycles of slack, and the order of outcomes around the edges of a reset is left free.
- The Murphi models cover one bank, one set of two ways and one window half, with small limits on the number of requests (see the coherence models note).
- Two defences of the AHB-Lite crossing, the settle window after `ahb_hresetn` and the rule that the `clk` side serves a request only after seeing it low since its own reset, were shown necessary by reasoning only: the top's own phase sweep still passed with either removed, so no test yet shows their hazard.
- The scan shift check tests shift only, not capture. The top's check covers the top's own four chains, with the partitions as black boxes, and each partition's chains are checked at its own level.
- Hold inside the partitions has little margin on their own: +2.6 ps in `uoc_bank` and +2.2 ps in `uoc_fill` at FF, against the 6 ps that their flows aim for. Flat timing reads +2.2 ps at FF across the levels.
- The partitions' clock pins are balanced to the top's registers on the placement estimate at SS, with clock wires taken at M5's resistance, and `u_fill`'s registers are aimed 30 ps later on purpose. On the routed top they land where the routed clock wires put them; no stage balances them again after routing (run 20261221-klamath_uoc-band: `u_fill` came 19 ps later than before, not 30; in run 20261221-make-signoff its registers stand 1.6 ps before the top's mean).
- The common port placer (`flow/scripts/place_ports.tcl`) keeps ports off supply straps only where they touch the north or east die edge, the edges that the partitions' ports use. The top's port script adds its own test for straps that run toward any edge, which the micro-op ports on the south edge needed, and repeats the placer's track filter to do so; mending the common placer would rebuild the signed-off partitions.
- The top's fill bus crosses the band's 130 um without cells, as the plan has it. Its drivers there are sized up by rule (BUFx12f at the strip, BUFx6f at the west end), since repair sizes them on the placement estimate. The band's 10.8 um carry 363 fill bits and cannot hold them on M4 and M6 alone, so CUGR puts some on M2 and M3, and splits some along the band into 4 um pieces on M4 with steps down to M2 between them; such a net had 41 fF and 377 ps of slew at its far end (run 20261221-klamath_uoc-band). CUGR gave the same routes with its resistance-aware option and with region adjustments, and the flow has no way to hold a net to a layer.
- Detailed routing leaves violations where the top meets the partitions' dense pin edges: the M6 pins of `u_bank0` and `u_bank2` at the spine, and the M7 return pins under `u_fill`, where a return net that finds its pin's track taken just above `u_fill` steps across on M6 inside `u_fill`. Their number changes from build to build (3, 32, 103 and 2 in the last four complete builds) with no change near those edges. A re-route of the leftover nets on the routed database started over the whole design.
- The resizer cannot read CUGR's routes, so the top gets no timing repair after global routing, and the return nets' guides across `u_fill` are drawn again by script before detailed routing.
- A flow stage is redone when the content of a file that its variables name changes, not when a script that such a file sources changes. `flow/klamath_uoc/post_cts.tcl` repeats the repair steps of `flow/scripts/post_cts.tcl`, which the partitions' built stages depend on.

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the coherence protocol (outside CI) |
| `make test` | the checks that CI runs (`.ci/run` calls it) |
| `make place` | synthesis, floorplan and placement of every level |
| `make finish` | every level through routing to GDS |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks; `make -j2 signoff` builds and signs off the two partitions side by side (about four hours of stages on this machine's 15 cores) |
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
