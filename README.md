# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Routed top level of Klamath-UOC](doc/img/klamath_uoc.png)

*The merged layout of the top's third closure build (run 20261221-closure, commit ec2f8af), partitions drawn, signal routing on M3 to M7 without the supply straps. The band carries the lookups from the west and the fill bus from the strip through a repeater island in each plain stretch, and the return crosses `u_fill` on M7. Drawn by `scripts/gds_picture.py` from the top's merged GDS.*

## Targets and results

Measured figures come from the runs named in the last column (records in `runs/`). Figures through an SRAM rest on the kit's typical-only model and are estimates. This session rebuilt every level in the main build folder for closure (run 20261221-closure): `uoc_fill` at commit 3320475 with its views at dd398d6, `uoc_bank` at dd398d6, and the top from the tree at ec2f8af (floorplan and placement at 1d91259, ECO stage at 6eb25b1). The top's figures come from a sign-off run of that layout with `--only slack,electrical,ir,clocks,placement,grid,power,crossings,structure` (run 20261221-closure) unless a row names another run.

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
| Sign-off verdict | `uoc_bank` | SIGNOFF PASS | FAIL, 27 checks pass; hold at FF misses by 3.7 ps on 3 endpoints, and the record is not updated (both open rows) | run 20261221-closure |
| Sign-off verdict | `uoc_fill` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded with `--record` | run 20261221-closure |
| Sign-off verdict | `klamath_uoc` | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass (among them clocks, electrical, ir, mutants 2 of 2 items, coverage, gatesim, equivalence, crossings, goals); slack (setup -12.9 ps), routing (23 router violations), LVS (2 shorts), DRC (6 M6.AUX.3 markers at the same leftovers) and the record are open rows; `levels` fails because the bank's own run of this GDS failed before its open rows were written | run 20261221-closure |
| Core clock `clk`, setup at SS | `uoc_bank`, `uoc_fill`, top | 1.25 ns, no negative slack | +2.3 ps, +8.4 ps, -12.9 ps (1 endpoint, `evict_valid` into `u_fill`) on views timed as the top sees them | run 20261221-closure |
| Hold at FF | `uoc_bank`, `uoc_fill`, top | no negative slack | -3.7 ps (3 port-buffer-to-register endpoints), +6.3 ps, +9.2 ps in both modes | run 20261221-closure |
| Clock uncertainty, derates | all | setup 40 ps, hold 10 ps, 5% OCV | in every SDC; the `sdc` check passes at every level | `signoff run`, `signoff run --early` in CI |
| Port registers' skew at SS | `uoc_bank`, `uoc_fill`, top | at most 62.5 ps | 21.7 ps, passes, 12.9 ps | sign-off `clocks` check, run 20261221-closure |
| Partition clocks against the top's registers | top | balanced | ECO stage on the extracted top: `u_bank0` -3.9, `u_bank1` -5.3, `u_bank2` -7.9, `u_bank3` -7.4 ps; `u_fill` +62.6 ps, aimed 40 ps late (its inputs missed by 82.4 ps with no skew, its outputs had 41.7 ps); flat timing of the same layout: banks 29 to 32 ps before the top's registers, `u_fill` 33 ps after them, because the views' register latency carried the banks' 5% late derate (fixed in the view writer after this build) | run 20261221-closure |
| Clock slew at TT | top | at most 60 ps | 31.1 ps (71.6 ps in run 20261221-make-signoff) | run 20261221-closure |
| Slew at SS | every level | at most 320 ps | no pin over at any level; the top's worst 303.2 ps (2 pins over in run 20261221-make-signoff) | sign-off `electrical` check, run 20261221-closure |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | 5, 5, 5, 5 | bench, workload run |
| Throughput | top | 8 micro-ops per cycle | 8.000 | bench, workload run |
| Outline | `uoc_bank`, `uoc_fill`, top | 22,740, 3,834, 121,774 um2 | 22,740, 3,834, 121,774 um2 | sign-off `goals`, `design` |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | 52.0%, 54.0% at the floorplan | `make check-floorplan-LEVEL` |
| Plain channels between partitions | top | at most 12 um | band 10.78 um; beside `u_fill` 1.42 and 1.33 um (no gap under 1.0 um) | `make check-floorplan-klamath_uoc` |
| Keep-out 24 x 24 um through M7 | top | northeast corner | placement blockage and M1 to M7 obstructions | `make check-floorplan-klamath_uoc` |
| SLVT cells | each level | at most 25% | 0% at every level | `make check-vt-LEVEL`, run 20261221-closure |
| Static IR drop | `uoc_bank`, `uoc_fill`, top | 1.0%, 1.0%, 2.0% | 0.34%, passes, 1.85% on VDD and 1.56% on VSS (2.49% on VDD in run 20261221-make-signoff) | sign-off `ir` check, run 20261221-closure |
| Port budgets (specification's) | top | lookups 450 ps, fills 625 ps, snoops and evictions 675 ps, return 500 ps, AHB-Lite 1,000 ps | in the top's SDC with `at_mean_arrival` | `signoff run --early`, CI |
| Cells at synthesis (bar 1.5 times the plan) | `uoc_bank`, `uoc_fill`, top | 38,000, 36,000, 28,000 planned | 13,216, 8,215, 5,271 | sign-off `size` check |
| DRC, LVS, routing | `uoc_bank`, `uoc_fill`, top | clean | clean, clean; the top has 23 router violations (21 at the port edges of `u_bank0` and `u_bank2`), 2 LVS shorts and 6 DRC markers (M6.AUX.3) from them; the M6.S.2 markers of the old 0.03 um gap are gone | run 20261221-closure |
| Testbench, twelve runs, RTL and gates | each level | pass | pass on RTL and on the final netlists at every level | `signoff run signoff/LEVEL.toml` |
| Line and branch coverage | each level | at least 90% | top 99.5% and 99.0%, bank 100% and 100%, fill 98.3% and 97.5% | `signoff run --only coverage`, CI |
| Mutants caught | each level | 26 of 30, 14 of 20 in control | top 26 (18), bank 28 (20), fill 29 (20) | `signoff run --only mutants`, CI |
| Four-state reset check | top | no unknown control output | pass | `make check-xprop` |
| Scan shift through every chain | each level | pass | pass on the final netlists of every level | `make check-scan-LEVEL`, run 20261221-closure |
| Flat timing across the levels | top with partitions | no negative slack | func SS setup -15.3 ps (TNS -314.9 ps, the eviction and fill ports into `u_fill`), hold +22.2 ps; func FF, shift SS and shift FF pass (FF hold +3.9 and +6.3 ps); within 2.4 ps of sign-off's setup on the views | `make check-flat-timing`, run 20261221-closure |
| Coherence models | fill and coherence protocol | pass, and fail with each decision off | pass (670,092 and 998,634 states) | `make model` |

## Status

Not signed off. The design counts as signed off only when one run of `make signoff` gives SIGNOFF PASS at every level and the project's own checks pass. This session changed the floorplan, the clock structure and the partitions' views for closure (doc/design_review.rst, rows C1 to C6) and rebuilt every level; `uoc_fill` passes its sign-off on the rebuilt layout. Every miss is a row of `signoff/pending` with its figure. Open:

- `klamath_uoc`: not signed off. On the closure layout the clock slew (31.1 ps at TT), slew and IR drop (1.85% on VDD) checks now pass. Setup misses by 12.9 ps at SS on one endpoint, `evict_valid` into `u_fill`, about 270 um from the north edge to the south end of the spine, with `u_fill` clocked 40 ps late; flat timing reads -15.3 ps there. The partitions' old views had hidden 44 ps on these paths.
- The router leaves 23 violations after 24 iterations, 21 of them M6 shorts and spacing inside the port edges of `u_bank0` and `u_bank2`, which give 2 LVS shorts. The wider port window, a free track beside each strap and the M7 pairs moved off those edges each took a few off, and none cleared them (three attempts, run 20261221-closure).
- `uoc_bank`: hold at FF misses by 3.7 ps on 3 paths from a port buffer straight into a register; no cell on them can change flavor, and an ECO that buffered them rerouted the whole bank and was stopped for time. Every other check passes.
- Flat timing fails at func SS by 15.3 ps on the same paths as sign-off; the other three runs pass.
- The partitions' views now carry their registers' mean clock latency, but with the 5% late derate in it: the banks' registers stand 29 to 32 ps before the top's in flat timing on this layout. The view writer is fixed; the layouts were built before the fix.

- The partitions' old views read the top's boundary paths 44 ps better than flat timing, and hid a setup miss on `u_fill`'s kill path into `u_bank1` (-21.8 ps); they also put `u_fill`'s registers 48 ps later than the top aimed. The views are now timed as the top sees them, and the figures of run 20261221-make-signoff on the old views no longer stand for that layout.
- No `make signoff` from a fresh clone has run on the closure changes, and the release (hand-off views committed under `views/`, `--release`) has not been made.

RTL freeze: the RTL was frozen at commit b9ded19. From there on an RTL change needs a reason from a report, a review or a failing test. Changes since: commit 4f118e6 (`uoc_fill`: the kill compare of a fill held on the port reads the port's page and line registered at the last edge), for the top's sign-off report of func SS setup -108.3 ps from `fill_ppage[39]` through that compare to `u_path.f1_valid`.

## Known weaknesses

- Mutant survivors that no test at the ports can catch (the bars are met). Equivalent in the design: two wait counters that count in another order but reach 16 at the same cycle (bank and top draws), and a lost round-robin reset at one index, since the fill partition is held in reset for two edges. Invisible at the ports: the control-register read-data sampling instant within one access, extra reads of inclusion SRAM 1, return data that loads while `uopN_valid` is 0, and a kill of an incoming bank write in the same cycle, which `uoc_fill` never sends. Out of reach: bit 27 of the read-only HITS counter, 67 million cycles away.
- The testbench reads the specification's loose bounds where it is silent: a fill is taken as visible after 100 idle cycles, the walk bound is checked with 4 cycles of slack, and the order of outcomes around the edges of a reset is left free.
- The Murphi models cover one bank, one set of two ways and one window half, with small limits on the number of requests (see the coherence models note).
- Two defences of the AHB-Lite crossing, the settle window after `ahb_hresetn` and the rule that the `clk` side serves a request only after seeing it low since its own reset, were shown necessary by reasoning only: the top's own phase sweep still passed with either removed, so no test yet shows their hazard.
- The scan shift check tests shift only, not capture. The top's check covers the top's own four chains, with the partitions as black boxes, and each partition's chains are checked at its own level.
- A partition's Liberty view holds one clock-to-output arc per output, the latest path, so hold through a partition's outputs reads 4 to 22 ps better on views than in flat timing at FF (70 ps on `bank_wr_valid`). Flat timing stays the reference for those paths.
- The top's clock balance after routing corrects a partition only by the flavor of its clock leaf and delay buffers, which moves it by a few ps; a larger error needs the tree's delay buffers changed before routing.
- The band's M4 and M6 carry 318 nets across the east stretch, at the capacity of its 10.8 um, and CUGR leaves M2 unused there. CUGR's overflow figure (7,300 to 10,200 in every build) comes from the repeater islands and the spines' crossing, where the nets drop to the cells; the detailed router has always cleared the band itself.
- The common port placer (`flow/scripts/place_ports.tcl`) keeps ports off supply straps only where they touch the north or east die edge, the edges that the partitions' ports use. The top's port script adds its own test for straps that run toward any edge, which the micro-op ports on the south edge needed, and repeats the placer's track filter to do so.
- The resizer cannot read CUGR's routes, so the top gets no timing repair after global routing, and the return nets' guides across `u_fill` are drawn again by script before detailed routing.
- `flow/klamath_uoc/post_cts.tcl` repeats the repair steps of `flow/scripts/post_cts.tcl`. Sharing one script would rebuild both partitions from the tree.

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the coherence protocol (outside CI) |
| `make test` | the checks that CI runs (`.ci/run` calls it) |
| `make place` | synthesis, floorplan and placement of every level |
| `make finish` | every level through routing to GDS |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks; `make -j2 signoff` builds and signs off the two partitions side by side (about four hours of stages on this machine's 15 cores) |
| `make check-own` | the project's own checks: four-state reset, scan shift, flat timing, clock balance, SLVT share and the floorplan checks |
| `make check-clock-balance` | clock insertion delay to every level's registers and skew at the port registers across each boundary, at SS, FF and TT |
| `make handoff` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDCs into `build/handoff/` |
| `make views` | copies the top's LEF and Liberty from `build/handoff/` into `views/klamath_uoc/` for committing |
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
