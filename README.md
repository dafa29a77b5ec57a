# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Merged layout of Klamath-UOC](doc/img/klamath_uoc.png)

*The merged layout of the top (run 20261221-release, the release layout built at commit de833c7), partitions drawn, signal routing on M3 to M7 without the supply mesh. The band carries the lookups from the west and the fill bus from the strip through a repeater island in each plain stretch, and the return crosses `u_fill` on M7. Drawn by `make picture-gds` (`scripts/gds_picture.py`) from the top's merged GDS.*

## Targets and results

Every figure comes from the run in the last column (records in `runs/`), on the release layouts of run 20261221-release: `uoc_bank` built at commit 8412bad, `uoc_fill` at commit 3320475 (its views written again in this run by the view writer of 56c684d), and the top at commit de833c7 (its third build with a last ECO round). The top's figures are from its `--release` sign-off of that layout. `make signoff` from a fresh clone at commit 3679733 (run 20261222-make-signoff) built the same layouts again from the committed files: its sign-off figures equal these at every level (all 95 of each partition and 103 of the top, the RTL simulation's run time aside), as do its own checks and the layout picture. Figures through an SRAM rest on the kit's typical-only model and are estimates.

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
| Sign-off verdict | `uoc_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded; PASS with `--release` (29 checks); from a fresh clone, SIGNOFF PASS (29) and PASS with `--release` | runs 20261221-release, 20261222-make-signoff |
| Sign-off verdict | `uoc_fill` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded (run 20261221-closure, same GDS); PASS with `--release` (29 checks); from a fresh clone, SIGNOFF PASS (29) and PASS with `--release` | runs 20261221-closure, 20261221-release, 20261222-make-signoff |
| Sign-off verdict | `klamath_uoc` | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks, record included; the same layout before its last ECO round gave SIGNOFF PASS (30 checks) and was recorded; from a fresh clone, SIGNOFF PASS (31) and PASS with `--release` (31) | runs 20261221-release, 20261222-make-signoff |
| Core clock `clk`, setup at SS | `uoc_bank`, `uoc_fill`, top | 1.25 ns, no negative slack | +2.4 ps, +8.4 ps, +6.3 ps (`fill_valid` into `u_fill`) | sign-off `slack` |
| Hold at FF | `uoc_bank`, `uoc_fill`, top | no negative slack | +2.8 ps, +6.3 ps, +11.8 ps in both modes | sign-off `slack` |
| Clock uncertainty, derates | all | setup 40 ps, hold 10 ps, 5% OCV | in every SDC; the `sdc` check passes at every level | sign-off `sdc` |
| Port registers' skew at SS | `uoc_bank`, `uoc_fill`, top | at most 62.5 ps | 21.9 ps, passes, 17.4 ps | sign-off `clocks` |
| Clock slew at TT | every level | at most 60 ps | 38.3 ps, passes, 23.5 ps | sign-off `clocks` |
| Slew at SS | every level | at most 320 ps | no pin over; the top's worst 278 ps | sign-off `electrical` |
| Static IR drop | `uoc_bank`, `uoc_fill`, top | 1.0%, 1.0%, 2.0% per rail | 0.34%, passes, 1.66% on VDD and 1.53% on VSS with the banks' and `u_fill`'s power counted (2.26% on VDD in the second build, before the extra M5 pair) | sign-off `ir` |
| Power at TT, workload run | `uoc_bank`, `uoc_fill`, top | reported, no limit | 32.29 mW, 10.08 mW, 149.7 mW in all (10.5 mW in the top's own cells, 1.84 mW of it clock; 139.2 mW in the partitions) | sign-off `power` |
| Partition clocks against the top's registers, flat, SS | top | aimed: `u_fill` +60 ps, `u_bank0` and `u_bank1` +20 ps, the others 0 | `u_fill` +57.7 ps; `u_bank0` to `u_bank3` +2.8, +1.1, +4.0, +3.7 ps | `make check-clock-balance` |
| Flat timing across the levels | top with partitions | no negative slack | func SS setup +3.8 ps, hold +25.8 ps; func FF hold +3.9 ps; shift SS and FF pass (hold +22.7 and +3.9 ps, every register clocked; `make check-own` of the release and fresh-clone runs read +32.0 and +6.3 ps with 17,117 of 19,360 registers unclocked in OpenSTA, see Known weaknesses) | `make check-flat-timing`, run 20261222-make-signoff at commit 368cca9 |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | 5, 5, 5, 5 | sign-off `goals`, workload run |
| Throughput | top | 8 micro-ops per cycle | 8 | sign-off `goals`, workload run |
| Outline | `uoc_bank`, `uoc_fill`, top | 22,740, 3,834, 121,774 um2 | 22,739, 3,834, 121,774 um2 | sign-off `goals` |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | 52.0%, 54.0% at the floorplan | `make check-floorplan-LEVEL` |
| Plain channels between partitions | top | at most 12 um | band 10.78 um; beside `u_fill` 1.42 and 1.33 um | `make check-floorplan-klamath_uoc` |
| Keep-out 24 x 24 um through M7 | top | northeast corner | placement blockage and M1 to M7 obstructions | `make check-floorplan-klamath_uoc` |
| SLVT cells | each level | at most 25% | 0% at every level | `make check-vt-LEVEL` |
| Port budgets (specification's) | top | lookups 450 ps, fills 625 ps, snoops and evictions 675 ps, return 500 ps, AHB-Lite 1,000 ps | in the top's SDC with `at_mean_arrival`; every partition port group has positive slack on the top (`make report-budgets`) | sign-off `sdc`, doc/budgets.rst |
| Cells at synthesis | `uoc_bank`, `uoc_fill`, top | at most 38,000, 36,000, 28,000 (the ceilings of the specification's limits) | 13,216, 8,215, 5,271 (59,839 at every level) | sign-off `size` |
| DRC, LVS, routing | every level | clean | clean at every level; the top's router finished clean after its 4th or 5th iteration in all three builds of the run | sign-off `drc`, `lvs`, `routing` |
| Hand-off views | top | committed LEF and Liberty equal a fresh hand-off | equal (`rebuilt`, 4 of 4) | sign-off `rebuilt` |
| Testbench, twelve runs, RTL and gates | each level | pass | pass on RTL and on the final netlists at every level | sign-off `bench`, `gatesim` |
| Line and branch coverage | each level | at least 90% | top 99.5% and 99.0%, bank 100% and 100%, fill 98.3% and 97.5% | sign-off `coverage` |
| Mutants caught | each level | 26 of 30, 14 of 20 in control | top 28 (18), bank 29 (20), fill 29 (20) | sign-off `mutants` |
| Four-state reset check | top | no unknown control output | pass | `make check-xprop` |
| Scan shift through every chain | each level | pass | pass on the final netlists of every level | `make check-scan-LEVEL` |
| Coherence models | fill and coherence protocol | pass, and fail with each decision off | pass (670,092 and 998,634 states) | `make model` |

## Release 1.0

Release 1.0 is commit 83761b0. Its layouts were built by the flow at commit de833c7 (the top) and 8412bad (`uoc_bank`; `uoc_fill` at 3320475), and its committed views at 2257335, all in run 20261221-release, and built again from a fresh clone at commit 3679733 in run 20261222-make-signoff. No flow stage's input changed between commit 3679733 and 83761b0. The commits in between change how `make handoff` writes the mode SDCs (one corner a session; in `shift`, the scan flops' `SE` pins held in place of the `scan_en` port), add `make check-handoff`, make the project's flat timing clock every register in `shift`, and change the notes, run records and this README; the last of them that changes code is 368cca9.

Klamath-UOC is signed off at this release. From a fresh clone at commit 3679733 with an empty build folder, `make signoff` (run 20261222-make-signoff) rebuilt every level from synthesis to GDS, ECO stages included, wrote the hand-off views and gave SIGNOFF PASS at every level: `uoc_bank` (29 checks), `uoc_fill` (29 checks) and `klamath_uoc` (31 checks, the partitions' runs, the committed views against the fresh hand-off and the recorded figures included), and `make check-own` passed (its flat timing in `shift` then timed the ungated registers only, see Known weaknesses); the target ended with status 0 after 137 minutes. `signoff run --release` on those layouts gave SIGNOFF PASS at every level: `uoc_bank` (29 checks), `uoc_fill` (29) and `klamath_uoc` (31). `signoff/pending` is empty. From a fresh clone at commit 368cca9, `make handoff` on that run's layouts wrote every view, the committed LEF and Liberty equal them (`signoff run --only rebuilt`, 4 of 4), `make check-handoff` passed in both modes at SS and FF with the same setup and hold as sign-off, and `make check-own` passed in full.

What was run for the release:

- In the main build folder (run 20261221-release): `signoff run` of every level, recorded with `--record`, and `signoff run --release` of every level; `make handoff` and `make views`; `make check-own CHECK_SIGNOFF=build/signoff_release` on the release layouts; `make report-budgets`, `make report-flat-boundaries` and `make report-floorplan`, whose figures are in the budgets, floorplan and integration notes.
- From a fresh clone at commit 3679733 (run 20261222-make-signoff): `make -j2 signoff SIGNOFF_JOBS=5`, then `signoff run --release` of every level into folders of their own, and `make picture-gds`. The flow's metrics at every step, sign-off's figures at every level and the layout picture equal those of run 20261221-release.
- From a fresh clone at commit 368cca9 (same run): `make handoff`, `make check-handoff` and `make check-own`, with `FLOW_BUILD` (and `CHECK_SIGNOFF`) naming the first clone's flow and sign-off folders, and `signoff run --only rebuilt`.

To rebuild every view from a fresh clone: `make signoff` builds every level to GDS, writes the hand-off views and signs off every level, and `make handoff` alone writes the views of the final databases into `build/handoff/`. Tools are listed below. `signoff/pending` lists any open item of a sign-off; it is empty at this release.

## Release 1.1, in progress

Release 1.1 is to make each level's sign-off hold at the other. The work so far changes the flow's inputs, so the figures above belong to release 1.0 (commit 83761b0) and no longer to the head of the repository. The top was built on the new partitions and measured (run 20261223-release-1.1-eco), then twice on budget views bounded at one end (run 20261223-release-1.1-one-end-budgets), but not signed off. `make signoff` from a fresh clone has not run at the head.

What changed from release 1.0:

- The partitions' port budgets are derived from the routed, extracted top (`scripts/write_budgets.py`, from the tables of `make report-budgets`), 25 ps above the latest time outside the partition at SS and 15 ps below the earliest at FF, in both modes (run 20261222-budget-derivation). The write bus into the banks goes from 550 to 770 ps, the fill port into `u_fill` from 820 to 1,045 ps, and most minimum budgets from 0 ps to 20 to 180 ps (doc/budgets.rst).
- With them, `u_fill`'s repair after the clock tree leaves 1,850 hold buffers against 2,675 at release 1.0 rebuilt at 83761b0, and 459 behind its input ports against 1,204 (`make report-hold-buffers`; run 20261222-release-1.1).
- Hold is repaired after the clock tree with 20 ps of margin in the bank, in a call of its own that may use the level's `HOLD_BUFFER_CELL` (HB4xp67 in the bank, about 35 ps at FF against 12 ps for BUFx2), and a second time on the legal placement. A repair that reaches its buffer limit (`HOLD_REPAIR_BUFFERS`) stops the stage. `u_fill` keeps 10 ps, since 20 ps cost 2,339 buffers and still missed.
- The partitions' ECO (`flow/scripts/eco_partition.tcl`) swaps data cells from LVT to RVT on hold paths short of 12 ps and buffers each data pin still short, where its setup at SS can take the buffer (40 ps, `HOLD_BUFFER_SETUP_ROOM`). The buffers are routed incrementally; a net that the router leaves open is read from its output and routed again, and the stage fails where the route leaves more router markers than the detailed route it started from. No capture clock cell changes flavor for hold. The ECO's hold margin had been taken as 12e-12 ps since release 1.0, in effect 0 ps; it is now in ps.
- From its ECO on, the bank also loads SLVT (`FLOW_ECO_VT`), and the ECO takes data cells on paths short of 10 ps at SS, and drivers of nets over the slew limit, one flavor faster, LVT to SLVT. Its kill compare, whose budget went from 500 to 590 ps, went from -32.6 to +16.8 ps at SS in the ECO's extraction with 192 swaps (191 SLVT cells, 0.89%; run 20261223-release-1.1-eco).
- The top's tree times its trunk to the partitions' clock pins with M7's RC and its own registers with M5's, with no 30 ps constant (`PARTITION_CLOCK_CORRECTION` is gone). `make check-clock-balance` fails where a partition's registers land more than 10 ps from their aim at SS.
- Budget views (`flow/scripts/budget_views.py`, `make budget-views`): each partition's view with every port's arcs bounded by its port budgets, which the top's stages from the floorplan to detailed routing are timed on, so that its repair holds to them. A path from one partition into another is bounded at its receiving input only, and the scan ports stay free; with both ends bounded, the first top on them missed the bounds by 306 ps after the tree (run 20261223-release-1.1-budget-views). The top's ECO takes the partitions' own views, as sign-off does.
- Each partition view carries a second latency line, its registers' mean midway between early and late with the derates, at each clock slew of its tables. The top's tree, its ECO and `make report-budgets` take it at the slew of the pin (`flow/scripts/view_latency.tcl`), as sign-off and the flat check take a register's arrival; the first line (late, without derates, at 20 ps) read the banks 8 to 10 ps later than flat timing. The tree's delay steps choose among five buffers, and the top's ECO brings each partition to its aim by flavor swaps of clock buffers (the top's tree to RVT, a partition's leaf and delay buffers either way), measured on the extracted top.
- The partitions' ECO takes every pin short of its hold margin (it took the first 100), and swaps the registers that launch those paths from LVT to RVT where setup and their own hold allow, before buffering what is still short.
- Every level's `shift` SDC holds the scan flops' `SE` pins at 1 and leaves `scan_en` free; the hand-off writes it out unchanged, so the hand-off and sign-off read one file.
- The partitions and the top share one repair script after the clock tree (`flow/scripts/post_cts_repair.tcl`). It repairs setup and hold in separate calls, hold twice, and stops at its buffer limit.
- The top's micro-op ports on the south edge stand 1 um inside `u_fill`'s edges; from the banks' edges the first of them stood in the channel beside `u_fill`, and its wire left 22 router markers there.
- A stage's hash no longer depends on the checkout's path or the build folder's, also where a database names the RTL's path of the checkout that built it (`tests/test_stage_digest.py`, in CI).

State of the layouts (runs 20261223-release-1.1-eco and 20261223-release-1.1-one-end-budgets):

| Level | Sign-off | Setup at SS | Hold at FF | Cell area | Power at TT | Hold buffers |
|---|---|---|---|---|---|---|
| `uoc_fill` | SIGNOFF PASS (29 checks, not recorded), flow of commit 3aa824e, run 20261223-release-1.1-one-end-budgets | +6.7 ps (release 1.0: +8.4) | +3.7 ps (+6.3) | 1,583.1 um2 (1,641.8) | 9.74 mW (10.08) | 1,853 after the tree and 143 in the ECO, with 258 cells swapped for hold |
| `uoc_bank` | SIGNOFF PASS (29 checks), flow of commit 3aa824e, run 20261223-release-1.1-one-end-budgets; recorded with `--record` | +12.6 ps (+2.4) | +13.9 ps in both modes (+2.8), no flavor swap on a capture clock | 3,227.0 um2 (3,318.4) | 32.23 mW (32.29) | 4,451 HB4xp67 and BUFx2 after the tree and 1 in the ECO (6,435 on the layout before) |
| `klamath_uoc` | built to GDS by the flow of commit 3aa824e on budget views, ECO on the partitions' own views; not signed off; 22 router markers on one port net (moved at b221efd, not built) | +3.3 ps on the views (+6.3); flat: fill +22.8, eviction +18.6, snoop -0.4 ps (with the newer `u_fill`) | +5.1 ps on the views (+11.8); flat not run | 2,297.3 um2 for the top's own cells | 8.21 mW for the top's own cells at TT (flow's report) | 2,730 after the tree |

Open for 1.1 (the release's own targets that are missed stand in `signoff/pending` under keys of the project's own, which sign-off does not judge):

- `u_fill`'s hold at FF misses the +10 ps target after five attempts: +3.7 ps in `func` from `snoop_paddr[9]` on its latest layout (+6.5 ps on the one before). The pins that keep their miss have 22 to 40 ps of setup at SS, too little for a BUFx2, and their window is set by the derived budgets at both ends.
- Budgets: on the last top, 13 of 346 group rows miss their setup budget (worst -30.1 ps, the banks' `wr_ready`) and 18 their hold budget (worst -24.5 ps, `u_fill/flush_req`). The budgets at the two ends of a path between partitions each grant that path's whole slack, and they were derived on a top whose partitions stood 12 to 23 ps late; a derivation on a balanced top that splits that slack is the next attempt (doc/budgets.rst).
- Clock balance passes at SS on the last top (-8.5 to -1.0 ps from the aims, after the ECO's four flavor swaps), but only with the ECO's correction: against the tree's own estimate the top's registers landed 14 ps early and the trunk, routed on M4 and M5 rather than M7, 12 ps late to the south banks and `u_fill`.
- Flat setup at SS on the last top: fill +22.8 ps, eviction +18.6 ps, snoop -0.4 ps, read with a newer `u_fill` than the top was built on. Flat timing in full (`make check-flat-timing`) has not run on it.
- The top's detailed route left 22 router markers on `uop0_count[0]`; the port window moved at commit b221efd has not been built.
- `make signoff` from a fresh clone, `--release`, `--record` at the head and `make check-own` have not run. CI passed from a fresh clone with an empty HOME at commit 50b9fbd (14 of 14 steps, the budget views' unit test among them).

## Known weaknesses

- Mutant survivors that no test at the ports can catch (the bars are met). Equivalent in the design: two wait counters that count in another order but reach 16 at the same cycle (bank and top draws), and a lost round-robin reset at one index, since the fill partition is held in reset for two edges. Invisible at the ports: the control-register read-data sampling instant within one access, extra reads of inclusion SRAM 1, return data that loads while `uopN_valid` is 0, and a kill of an incoming bank write in the same cycle, which `uoc_fill` never sends. Out of reach: bit 27 of the read-only HITS counter, 67 million cycles away.
- The testbench reads the specification's loose bounds where it is silent: a fill is taken as visible after 100 idle cycles, the walk bound is checked with 4 cycles of slack, and the order of outcomes around the edges of a reset is left free.
- The Murphi models cover one bank, one set of two ways and one window half, with small limits on the number of requests (see the coherence models note).
- Two defences of the AHB-Lite crossing, the settle window after `ahb_hresetn` and the rule that the `clk` side serves a request only after seeing it low since its own reset, were shown necessary by reasoning only: the top's own phase sweep still passed with either removed, so no test yet shows their hazard.
- The scan shift check tests shift only, not capture. The top's check covers the top's own four chains, with the partitions as black boxes, and each partition's chains are checked at its own level.
- A partition's Liberty view holds one clock-to-output arc per output, the latest path, so hold through a partition's outputs reads better on views than in flat timing at FF. Flat timing stays the reference for those paths.
- At release 1.0 the partitions' clock pins were balanced on the placement estimate with a fixed correction of 30 ps for their M7 clock wires, taken from two builds (22 to 35 ps), and a delay buffer moves a partition by 35 to 55 ps, so the tree landed within about 25 ps of its aim and the ECO corrected the rest only by the flavor of the leaf and delay buffers. The head times the trunk with M7's RC instead. On the routed top of run 20261223-release-1.1-eco the banks still landed 12.9 to 16.1 ps after their aim at SS, and `make check-clock-balance` fails; the cause has not been read.
- At release 1.0 the bank's hold at FF rested on 2.8 ps after flavor swaps on the capture clock. The head has no such swap and buffers the data pins short of 12 ps in the ECO with an incremental route, which routed clean on the bank (100 buffers, 0 router markers) and on `u_fill` (97 buffers, 1 marker as after its own route). On `u_fill` the router leaves the untouched `scan_out_0` port net open (DRT-0206) in every such route; the script routes that net again, but the cause has not been found (no new buffer lies on the span of its wire; the nearest is 1.9 um off it). Up to commit b1c035d the ECO took at most 100 pins, one for each of the first 100 path groups; the head takes every short pin. With 698 pins in the bank, its route stopped on an `SE` pin without an access point (DRT-1231) and then left 201 markers; with the bank's hold repaired at the tree (commit 951210a) its ECO buffers one pin and routes clean.
- The band's M4 and M6 carry 318 nets across the east stretch, at the capacity of its 10.8 um, and CUGR leaves M2 unused there. CUGR's overflow figure (8,600 to 10,200 in every build) comes from the repeater islands and the spines' crossing, where the nets drop to the cells; the detailed router has always cleared the band itself.
- The common port placer (`flow/scripts/place_ports.tcl`) keeps ports off supply straps only where they touch the north or east die edge, the edges that the partitions' ports use. The top's port script adds its own test for straps that run toward any edge, which the micro-op ports on the south edge needed, and repeats the placer's track filter to do so.
- The resizer cannot read CUGR's routes, so the top gets no timing repair after global routing, and the return nets' guides across `u_fill` are drawn again by script before detailed routing.
- At release 1.0 `u_fill`'s own hold repair put up to four hold buffers on each fill input against a minimum input delay of 0 ps. With the derived minimum budgets the buffers behind its inputs fell from 1,204 to 459 after the tree; most of its hold buffers (990) now sit on scan shift paths.
- At release 1.0, a stage's hash included the checkout's absolute path, so run 20261222-make-signoff ran every stage. The head hashes paths relative to the repository, and relocates the path of another checkout that a database names.
- OpenSTA passes no clock edge through a clock gate whose `SE` is held at 1. Up to release 1.0 the `shift` SDC held the `scan_en` port, which left every register behind a clock gate untimed in OpenSTA, and the project's flat timing in `shift` had read only the ungated registers up to and including the release runs' `make check-own` (17,117 of 19,360 flat registers unclocked). The head's `shift` SDCs hold the scan flops' `SE` pins, and flat timing in `shift` on the top of run 20261223-release-1.1-eco clocked all 19,360 registers.
- Up to release 1.0 the hand-off's `shift` SDC held the scan flops' `SE` pins in place of the `scan_en` port that sign-off's held, and so differed from it in form. At the head both are one file; sign-off has read it only on `u_fill` (timing checks, run 20261222-release-1.1).
- The ECO stage's own variables are hashed for the partitions (`HOLD_ECO_MARGIN`, `HOLD_ECO_BUFFERS`) and the top (`HOLD_ECO_MARGIN`, `SETUP_ECO_MARGIN`); the top's ECO also reads `PARTITION_CLOCK_SKEW`, which only its tree stage hashes, so a change to it reruns the top from the tree anyway.
- Up to commit c2a62c6 the bank's hold repair after the tree was taken to loop on one scan input; it did not. About 4,570 pins started short of the 20 ps margin at FF, BUFx2 gave about 12 ps each, and repair spent its 37% buffer limit with 2,503 pins still short, which the listing after RSZ-0060 (margin in the wrong unit) did not show. With HB4xp67 the bank's repair reaches the margin with 4,451 cells, its routed ECO needs 15 hold swaps and one buffer, and sign-off reads +13.9 ps of hold at FF (run 20261223-release-1.1-one-end-budgets).

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the coherence protocol (outside CI) |
| `make test` | the checks that CI runs (`.ci/run` calls it) |
| `make place` | synthesis, floorplan and placement of every level |
| `make finish` | every level through routing and its ECO stage to GDS |
| `make signoff` | every level to GDS, the hand-off views, then `signoff` at every level and the project's own checks (137 minutes as `make -j2 signoff SIGNOFF_JOBS=5` on this machine's 15 cores, run 20261222-make-signoff; `-j2` builds the two partitions side by side) |
| `make handoff` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and each mode's SDC at SS, TT and FF into `build/handoff/` |
| `make views` | copies the top's LEF and Liberty from `build/handoff/` into `views/klamath_uoc/`, which sign-off compares with a fresh hand-off |
| `make check-own` | the project's own checks: four-state reset, scan shift, flat timing, clock balance, SLVT share and the floorplan checks |
| `make check-clock-balance` | clock insertion delay to every level's registers and skew at the port registers across each boundary, at SS, FF and TT; fails where a partition's registers land more than 10 ps from their aim at SS |
| `make report-budgets` | every partition port group's slack on the top against the partition's own budget |
| `make report-flat-boundaries` | the worst flat path across each boundary at SS and FF |
| `make report-hold-buffers` | each level's hold buffers after the tree and in the final layout, by what they feed, with its cells and their area |
| `make report-floorplan` | where the pipeline edges stand, the gaps and channels, and the utilization of every level |
| `make check-handoff` | reads the top's hand-off back in OpenSTA for each mode at SS and FF (netlist, SPEF, the mode's SDC of the corner, the kit's Liberty and the partitions' views), after `make handoff` |
| `make check-floorplan-LEVEL` | the placed level against its floorplan and scan targets |
| `make signoff-LEVEL` | `signoff run` of one level |
| `make picture-LEVEL` | the layout picture `doc/img/LEVEL.png` from the level's final database |

Build output goes to `build/`, which is not committed. Every stage is redone when the content of its inputs changes, so a fresh clone rebuilds every result, and every committed view, from the committed files.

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
| `scripts/` | the project's own checks and reports |
| `views/` | the top's LEF and Liberty, generated by `make views` |
| `tests/cases/`, `tests/fixtures/` | test inputs written here, and files taken from elsewhere |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | plan, interface specification, design review, budgets, floorplan and integration notes |
