# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Merged layout of Klamath-UOC](doc/img/klamath_uoc.png)

*The merged layout of the top at release 1.2 (run 20261224-release-1.2-clock-balance, the top's flow at commit d152fd5 on partitions equal to release 1.1's; its ECO changed cell flavors only, and the picture drawn from its GDS equals that of run 20261224-release-1.2), partitions drawn, signal routing on M3 to M7 without the supply mesh. The band carries the lookups from the west and the fill bus from the strip through a repeater island in each plain stretch; the return crosses `u_fill` on M7, where each micro-op pin runs on its own track across `u_fill` to the south edge. Drawn by `make picture-gds` (`scripts/gds_picture.py`) from the top's merged GDS.*

## Targets and results

Every figure is that of release 1.2 (records in `runs/`), and run 20261226-make-signoff gave each of them again from an empty build folder at commit 585e089, which adds the bench case `reset_no_walk`, the top's mutant count aside (see its row). Its partitions were rebuilt from an empty build folder in run 20261224-release-1.2 and equal release 1.1's (run 20261223-release-1.1-make-signoff), so a partition's figure has release 1.0's (run 20261221-release, built again in run 20261222-make-signoff) in brackets where 1.1 changed it. The top's figures are those of run 20261224-release-1.2-clock-balance (the top's flow at commit d152fd5, its views and record at d152fd5 and f5d0021), with release 1.1's figure and then 1.0's in brackets where they differ. The rest of this paragraph is about release 1.1's build. The partitions were built by `make signoff` in a fresh clone at commit e261a32, whose partition inputs equal those of 5c23281 and of the head; the top was built in the same clone by the flow of commit 93dbfcb, its committed views are those of commit 74ec0af, and every level's sign-off ran on those layouts, recorded with `--record` and then passed with `--release`. The run record says which steps `make signoff` ran and which were run by hand. Figures through an SRAM rest on the kit's typical-only model and are estimates.

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
| Sign-off verdict | `uoc_bank`, `uoc_fill`, `klamath_uoc` | SIGNOFF PASS | SIGNOFF PASS at every level: the partitions with the record compared (29 checks each, run 20261224-release-1.2), the top with `--record` (30 checks); with `--release` 29, 29 and 31 checks; again at commit 585e089 from one `make signoff` (29, 29, 31) and with `--release` | sign-off, runs 20261224-release-1.2, 20261224-release-1.2-clock-balance and 20261226-make-signoff |
| Core clock `clk`, setup at SS | `uoc_bank`, `uoc_fill`, top | 1.25 ns, no negative slack | +12.6 ps (+2.4), +6.7 ps (+8.4), +29.6 ps (1.1: +25.9, 1.0: +6.3) | sign-off `slack` |
| Hold at FF | `uoc_bank`, `uoc_fill`, top | no negative slack | +13.9 ps (+2.8), +3.7 ps (+6.3), +11.1 ps (1.1: +15.4, 1.0: +11.8), the same in both modes; no flavor swap on a capture clock | sign-off `slack` |
| Clock uncertainty, derates | all | setup 40 ps, hold 10 ps, 5% OCV | in every SDC; the `sdc` check passes at every level | sign-off `sdc` |
| Port registers' skew at SS | `uoc_bank`, `uoc_fill`, top | at most 62.5 ps | 19.0 ps (21.9), 25.6 ps (passed), 20.5 ps (1.1: 28.5, 1.0: 17.4) | sign-off `clocks` |
| Clock slew at TT | every level | at most 60 ps | 22.3 ps, 21.5 ps (at most 38.3 at 1.0), 32.7 ps (1.1: 20.8) | sign-off `clocks` |
| Slew at SS | every level | at most 320 ps | no pin over; worst 312.8, 218.0 and 258.5 ps (the top's 263.3 at 1.1, 278 at 1.0) | sign-off `electrical` |
| Static IR drop | `uoc_bank`, `uoc_fill`, top | 1.0%, 1.0%, 2.0% per rail | 0.34% (0.34%), 0.54% (passed), 1.60% on VDD and 1.46% on VSS (1.66% and 1.53%) with the partitions' power counted | sign-off `ir` |
| Power at TT, workload run | `uoc_bank`, `uoc_fill`, top | reported, no limit | 32.23 mW (32.29), 9.74 mW (10.08), 148.86 mW in all (1.1: 148.8, 1.0: 149.7) | sign-off `power` |
| Partition clocks against the top's registers, flat, SS | top | aimed: `u_fill` +60 ps, the banks 0 (at 1.0 also `u_bank0` and `u_bank1` +20 ps) | `u_fill` +61.2 ps; `u_bank0` to `u_bank3` -8.3, -9.3, +1.7, -0.3 ps: each partition within 9.3 ps of its aim (1.1: `u_fill` +67.3 ps, the banks -5.7, -7.3, +7.2, +7.5 ps; 1.0: `u_fill` +57.7 ps, the banks +2.8, +1.1, +4.0, +3.7 ps against +20, +20, 0, 0) | `make check-clock-balance` |
| Flat timing across the levels | top with partitions | no negative slack | func SS setup +22.5 ps, hold +20.1 ps; func FF hold +10.6 ps; shift SS and FF pass (hold +20.1 and +10.6 ps), every register clocked (1.1: the same setup and FF hold, SS hold +33.2 ps; 1.0: func SS +3.8 ps, func FF hold +3.9 ps) | `make check-flat-timing` |
| Latency, lookup to micro-op return | bank 0, 1, 2, 3 | at most 5 cycles each | 5, 5, 5, 5 | sign-off `goals`, workload run |
| Throughput | top | 8 micro-ops per cycle | 8 | sign-off `goals`, workload run |
| Outline | `uoc_bank`, `uoc_fill`, top | 22,740, 3,834, 121,774 um2 | 22,739, 3,834, 121,774 um2 | sign-off `goals`; the top's 5:4 and its area also `make check-floorplan-klamath_uoc` |
| Starting utilization | `uoc_bank`, `uoc_fill` | 52%, 54% | 52.0%, 54.0% at the floorplan | `make check-floorplan-LEVEL` |
| Plain channels between partitions | top | at most 12 um | band 10.78 um; beside `u_fill` 1.42 and 1.33 um | `make check-floorplan-klamath_uoc` |
| Keep-out 24 x 24 um through M7 | top | northeast corner | placement blockage and M1 to M7 obstructions | `make check-floorplan-klamath_uoc` |
| SLVT cells | each level | at most 25% | 0.74%, 0%, 0.06% (0% at every level at 1.0) | `make check-vt-LEVEL` |
| Port budgets (specification's) | top | lookups 450 ps, fills 625 ps, snoops and evictions 675 ps, return 500 ps, AHB-Lite 1,000 ps | in the top's SDC with `at_mean_arrival` | sign-off `sdc`, doc/budgets.rst |
| Cells at synthesis | `uoc_bank`, `uoc_fill`, top | at most 38,000, 36,000, 28,000 (the ceilings of the specification's limits) | 13,216, 8,215, 5,447 (59,980 at every level; the top 5,271 at 1.1) | sign-off `size` |
| Cell area after routing | `uoc_bank`, `uoc_fill`, top | reported | 3,227.0 um2 (3,318.4), 1,583.1 um2 (1,641.8), 2,099.9 um2 for the top's own cells (1.1: 2,130.1, 1.0: 2,095.1) | sign-off figures |
| DRC, LVS, routing | every level | clean | clean at every level; every router ended at 0 markers | sign-off `drc`, `lvs`, `routing` |
| Hand-off views | top | committed LEF and Liberty equal a fresh hand-off | equal (`rebuilt`, 4 of 4) | sign-off `rebuilt` |
| Testbench, twelve runs, RTL and gates | each level | pass | pass on RTL and on the final netlists at every level | sign-off `bench`, `gatesim` |
| Line and branch coverage | each level | at least 90% | top 99.5% and 99.0%, bank 100% and 100%, fill 98.3% and 97.5% | sign-off `coverage` |
| Mutants caught | each level | 26 of 30, 14 of 20 in control | top 27 (18) in the `make signoff` of run 20261226-make-signoff, 26 (18) in its `--release` and in run 20261224-release-1.2-clock-balance (1.0: 28 (18)), bank 29 (20), fill 29 (20); the top's count moves with mutant 12, set aside in some runs and a survivor in others (Known weaknesses) | sign-off `mutants` |
| Four-state reset check | top | no unknown control output | pass | `make check-xprop` |
| Register crossing with a late request route | `uoc_ahb_slave` and `uoc_csr` | a read cut short by a one-cycle `ahb_hresetn` has no effect, and address, write data and read data are still for 1,250 ps before each capture edge | pass in all 125 cases (request route 0 to 1,200 ps late, 25 `clk` phases); the slave of release 1.1 failed 66 of them | `make check-ahb-crossing` |
| Scan shift through every chain | each level | pass | pass on the final netlists of every level | `make check-scan-LEVEL` |
| Coherence models | fill and coherence protocol | pass, and fail with each decision off | pass (670,092 and 998,634 states) | `make model` |

The release's own targets (release 1.1 against release 1.0):

| Target of release 1.1 | Release 1.0 (run 20261222-make-signoff) | Release 1.1 (run 20261223-release-1.1-make-signoff) | Met |
|---|---|---|---|
| Partition budgets against the routed top: no negative margin at SS or FF in either mode | negative margin on most groups (budgets split by estimate) | 9 of 346 group rows below their setup budget (worst -14.2 ps, `u_fill/scan_out`) and 15 below their hold budget (worst -10.0 ps, `u_fill/bank_wr_valid`), on budgets derived from a top of run 20261222-budget-derivation (`make report-budgets`) | no, listed in `signoff/pending` |
| Flat setup at SS across every boundary of `make report-flat-boundaries`: at least +20 ps | fill +3.8 ps, eviction +15.3 ps | snoop +23.6 ps, fill +39.2 ps, eviction +53.1 ps; every other boundary +118.2 ps or more | yes |
| Hold at FF at every level's sign-off and in flat timing, both modes: at least +10 ps, no flavor swap on a capture clock | bank +2.8 ps, flat +3.9 ps | bank +13.9, `u_fill` +3.7, top +15.4 ps; flat +10.6 ps in both modes | no for `u_fill`, listed in `signoff/pending` |
| Partition register means within 10 ps of their aims on the routed top at SS, no constant carried over | within about 25 ps, by a 30 ps constant | -7.3 to +7.5 ps from the aims, the tree timed with M7's and M5's RC and the ECO's flavor swaps measured on the extracted top (`make check-clock-balance`) | yes |
| Hold buffers, placed cells and cell area per level; power at TT per level no higher than 1.0's | as released | bank 4,452 hold buffers in 19,589 cells, `u_fill` 2,166 in 10,832, the top 2,708 in 15,646 (`make report-hold-buffers`); power at every level below 1.0's, cell area below 1.0's in the partitions and 35.0 um2 above it at the top (the SLVT swaps and hold repair) | power: yes |

## Release 1.0

Release 1.0 is commit 83761b0. Its layouts were built by the flow at commit de833c7 (the top) and 8412bad (`uoc_bank`; `uoc_fill` at 3320475), and its committed views at 2257335, all in run 20261221-release, and built again from a fresh clone at commit 3679733 in run 20261222-make-signoff. No flow stage's input changed between commit 3679733 and 83761b0. The commits in between change how `make handoff` writes the mode SDCs (one corner a session; in `shift`, the scan flops' `SE` pins held in place of the `scan_en` port), add `make check-handoff`, make the project's flat timing clock every register in `shift`, and change the notes, run records and this README; the last of them that changes code is 368cca9.

Klamath-UOC is signed off at this release. From a fresh clone at commit 3679733 with an empty build folder, `make signoff` (run 20261222-make-signoff) rebuilt every level from synthesis to GDS, ECO stages included, wrote the hand-off views and gave SIGNOFF PASS at every level: `uoc_bank` (29 checks), `uoc_fill` (29 checks) and `klamath_uoc` (31 checks, the partitions' runs, the committed views against the fresh hand-off and the recorded figures included), and `make check-own` passed (its flat timing in `shift` then timed the ungated registers only, see Known weaknesses); the target ended with status 0 after 137 minutes. `signoff run --release` on those layouts gave SIGNOFF PASS at every level: `uoc_bank` (29 checks), `uoc_fill` (29) and `klamath_uoc` (31). `signoff/pending` is empty. From a fresh clone at commit 368cca9, `make handoff` on that run's layouts wrote every view, the committed LEF and Liberty equal them (`signoff run --only rebuilt`, 4 of 4), `make check-handoff` passed in both modes at SS and FF with the same setup and hold as sign-off, and `make check-own` passed in full.

What was run for the release:

- In the main build folder (run 20261221-release): `signoff run` of every level, recorded with `--record`, and `signoff run --release` of every level; `make handoff` and `make views`; `make check-own CHECK_SIGNOFF=build/signoff_release` on the release layouts; `make report-budgets`, `make report-flat-boundaries` and `make report-floorplan`, whose figures are in the budgets, floorplan and integration notes.
- From a fresh clone at commit 3679733 (run 20261222-make-signoff): `make -j2 signoff SIGNOFF_JOBS=5`, then `signoff run --release` of every level into folders of their own, and `make picture-gds`. The flow's metrics at every step, sign-off's figures at every level and the layout picture equal those of run 20261221-release.
- From a fresh clone at commit 368cca9 (same run): `make handoff`, `make check-handoff` and `make check-own`, with `FLOW_BUILD` (and `CHECK_SIGNOFF`) naming the first clone's flow and sign-off folders, and `signoff run --only rebuilt`.

To rebuild every view from a fresh clone: `make signoff` builds every level to GDS, writes the hand-off views and signs off every level, and `make handoff` alone writes the views of the final databases into `build/handoff/`. Tools are listed below. `signoff/pending` lists any open item of a sign-off; it was empty at release 1.0 and holds two missed targets of release 1.1 under the project's own keys.

## Release 1.2

Release 1.2 mends the AHB-Lite crossing. The slave loaded the crossing's address at every address phase, so after a one-cycle `ahb_hresetn` a read cut short by it could be served late with the next transfer's address, and a CTRL write was then served twice, first with stale write data. The crossing's address, write flag and write data now load only as the request rises (design review S5), and `make check-ahb-crossing` (in CI and `make check-own`) fails 66 of its 125 cases on the slave of release 1.1 and passes all of them now. Only the top's RTL changed, so the partitions are those of release 1.1, and the top was built again (run 20261224-release-1.2).

What was run: in a fresh clone with an empty build folder, both partitions from synthesis to GDS (their flow inputs equal release 1.1's), each signed off (`uoc_bank` and `uoc_fill` SIGNOFF PASS, 29 checks each, the record compared, figures equal to release 1.1's); the top at commit 9644300, whose sign-off failed `structure`, `equiv` and `rtl`, since a band repeater had taken over the `fill_ready` port and the netlist wrote a wire of the port's name on the driver's side; the top again at commit d99fb04, which keeps the port's name on the port's net, with its views committed at f797ef1 and its sign-off recorded with `--record`; and `make check-own` on those layouts.

Also in this release: CI floorplans the top on the partitions' placed views and holds it to its floorplan targets (`make check-floorplan-klamath_uoc CHECK_STAGE=floorplan`), and the interface specification settles twelve open points (register counts, ENABLE with a bank conflict, the fill in the kill cycle, the page-invalidate bound, SRAM waits, the ERROR window around `rst_n`, the senders' reset, the bank's reset and write rules, the scan constraints).

The first release 1.2 top (run 20261224-release-1.2, commit d99fb04) signed off with `--release` at every level but failed `make check-own`'s clock balance: `u_bank2` and `u_fill` stood 11.3 and 10.8 ps from their aims at SS. The ECO's balance had swapped single buffers of the top's tree on the branch that clocks the lookup registers, not on that of the register that the port delays refer to, so hold at FF on the lookup inputs went negative and the balance took those swaps back. The balance now moves the top's tree only by whole levels that clock every one of its registers (commit d152fd5, design review C36), so the top's registers keep their skew among themselves and against that register. The top was run again from its ECO stage on the same routed database (run 20261224-release-1.2-clock-balance), its views committed with the change at d152fd5, and its sign-off recorded with `--record` at f5d0021.

The release 1.2 top at sign-off (run 20261224-release-1.2-clock-balance): SIGNOFF PASS, 30 checks with `--record`; setup +29.6 ps (1.1: +25.9), hold at FF +11.1 ps (+15.4), 2,099.9 um2 of the top's own cells (2,130.1), 148.86 mW at TT (148.82), 5,447 cells at synthesis (5,271), router and `drc` clean. `make check-own` on these layouts passed every check: four-state reset, crossing, scan shift at every level, flat timing (func SS setup +22.5 ps, FF hold +10.6 ps in both modes), clock balance (every partition within 9.3 ps of its aim at SS: `u_bank0` to `u_bank3` -8.3, -9.3, +1.7, -0.3 ps, `u_fill` +1.2 ps from its +60), floorplans and SLVT share. `signoff run --release` at commit f5d0021 then gave SIGNOFF PASS at `klamath_uoc` (31 checks, the record compared); the partitions' `--release` runs of run 20261224-release-1.2 (29 checks each) stand, as no partition input has changed.

From a fresh clone at commit f5d0021 with an empty build folder, a single `make -j2 signoff SIGNOFF_JOBS=5 SIGNOFF_JOBS_klamath_uoc=12` rebuilt every level from synthesis to GDS, wrote the hand-off views and gave SIGNOFF PASS at `uoc_bank` (29 checks), `uoc_fill` (29) and `klamath_uoc` (31, the committed views equal to the fresh hand-off and the figures to the record), and `make check-own` passed; it ended with status 0 after 233 minutes, every figure equal to those above. `signoff run --release` on those layouts then gave SIGNOFF PASS at every level: `uoc_bank` (29), `uoc_fill` (29) and `klamath_uoc` (31, the record compared).

At commit 585e089 the bench gained the case `reset_no_walk`: two banks looked up in every cycle across a reset of `rst_n` and for 120 cycles after it, in which any forced miss fails, since no write or page-walk step is outstanding after a reset. From a fresh clone at that commit with an empty build folder, `make -j2 signoff SIGNOFF_JOBS=5 SIGNOFF_JOBS_klamath_uoc=12` gave SIGNOFF PASS at `uoc_bank` (29 checks), `uoc_fill` (29) and `klamath_uoc` (31), and `make check-own` passed; it ended with status 0 after 175 minutes, every figure equal to those above, the top's mutant count aside. `signoff run --release` on those layouts then gave SIGNOFF PASS at every level (29, 29, 31; run 20261226-make-signoff).

Closed for 1.2: the crossing fault, with its check in CI; every level signed off with `--release`, also from one `make signoff` in a fresh clone; the clock balance within 10 ps at SS on the release top; the top's floorplan checked in CI; the interface specification's open points.

Open for 1.2:

- The clock balance passes with 0.7 ps to spare (`u_bank1` -9.3 ps): flat timing put the banks 3.7 to 4.7 ps earlier than the ECO's offsets, which take each partition's registers from its view.
- The misses of release 1.1 stand: `u_fill` hold +3.7 ps against +10 ps, and the budgets' negative margins.

## Release 1.1

Release 1.1 makes each level's sign-off hold at the other. Every level is signed off at it (run 20261223-release-1.1-make-signoff): in a fresh clone with an empty build folder, `make -j2 signoff` built both partitions and a first top from the committed files; sign-off refuses `--release` together with `--record`, so the target's three sign-off runs stopped at once, and each level was then signed off by hand in the same clone, first with `--record` and then with `--release`. The first top failed `make check-own` (flat setup -0.6 ps on the snoop port, and the north banks 17.0 ps short of their aim), so the top was built again from its tree at commit 93dbfcb on the same partitions; its views were committed at 74ec0af and its record at 23d72ce. The partitions' figures equal those of run 20261223-release-1.1-one-end-budgets. `make check-own` passed on the release layouts (four-state reset, scan shift at every level, flat timing in both modes at SS and FF, clock balance, floorplan checks and SLVT share), and CI passed from a fresh clone with an empty HOME at commit 23d72ce, after which only notes changed. Then `make -j2 signoff SIGNOFF_JOBS=5 SIGNOFF_JOBS_klamath_uoc=12` at commit 4268b99 in the same clone, whose build folder held those layouts from the same inputs so that it rebuilt no stage, gave SIGNOFF PASS at `uoc_bank` (29 checks), `uoc_fill` (29) and `klamath_uoc` (31), the record compared, and `make check-own` passed; it ended with status 0 after 39 minutes. A single `make signoff` from an empty build folder at release 1.1 was not run; release 1.2 had one (run 20261224-release-1.2-clock-balance).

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
- The top's micro-op ports on the south edge stand 1 um inside `u_fill`'s edges, and each pin runs on its own M7 track across `u_fill` to 0.6 um above it (45.42 um). With 0.256 um pins the router stepped over to a pin on M6 inside `u_fill` wherever track assignment put the wire one track beside it: 22 markers on one net at the window of release 1.0's edges, 149 on 41 nets in a trial top with the window inside `u_fill` (design review C33).
- The top loads SLVT from its ECO on, and the ECO's margin swaps take LVT cells on paths under `SETUP_ECO_MARGIN` (now 30 ps on the views) to SLVT as well, registers and clock cells aside, while hold at FF stays at 10 ps (C34).
- The north banks are aimed with the other banks (`PARTITION_CLOCK_SKEW` = `u_fill 60`): they had landed 12.6 and 17.0 ps short of their +20 ps while the ports it served kept 119.6 ps or more in flat timing (C35). `u_fill` keeps +60 ps, which its snoop port needs.
- `scripts/write_budgets.py` splits the slack of a path between two partitions between its two budgets, reading the top's own time between the pins from a new pin table of `make report-budgets`, and counts the other end's move to its aim (C32, `tests/test_write_budgets.py` in CI). The budgets that it derives have not been applied yet; the partitions of this release are built on those of run 20261222-budget-derivation.
- A stage's hash no longer depends on the checkout's path or the build folder's, also where a database names the RTL's path of the checkout that built it (`tests/test_stage_digest.py`, in CI).

Closed for 1.1: every level signed off and passed with `--release`; the bank's hold at FF (+13.9 ps, no flavor swap on a capture clock, its hold repaired at the tree with HB4xp67); the top's hold (+15.4 ps); power at every level below 1.0's; the release's flat setup of +20 ps across every boundary (snoop +23.6 ps); clock balance within 10 ps at SS with no carried constant; flat hold at FF +10.6 ps; the router clean at every level.

Open for 1.1 (the release's own targets that are missed stand in `signoff/pending` under keys of the project's own, which sign-off does not judge):

- `u_fill`'s hold at FF misses the +10 ps target after five attempts: +3.7 ps in both modes from `snoop_paddr[9]` into `u_engine.snoop_line[9]`, whose 22.3 ps of setup at SS cannot take a buffer.
- Budgets: on the release top, 9 of 346 group rows miss their setup budget (worst -14.2 ps, `u_fill/scan_out`) and 15 their hold budget (worst -10.0 ps, `u_fill/bank_wr_valid`). Three attempts missed (derived budgets, budget views at both ends, at one end). The derivation that splits a path's slack between its ends has been written and run on the release top into a scratch copy (doc/budgets.rst), but the partitions have not been rebuilt on its budgets.
- At FF the banks' registers stand 32 to 54 ps after the top's and `u_fill`'s 76 ps, since the balance aims at SS only; flat timing and sign-off pass there.
- Before the ECO's balance swaps, the routed top put every partition 34.5 to 48.9 ps after its aim (`eco: ... from their aim`), so the tree's own estimate of the trunk and of the top's registers is still off; only the ECO's flavor swaps, measured on the extracted top, bring the partitions to within 7.5 ps.

## Known weaknesses

- The top's mutant draw holds mutant 12 (inclusion SRAM 1's chip enable stuck at 1), which no test catches. Sign-off set it aside as a change to a RAM's pins while idle in CI at commit 585e089 and in the `make signoff` of run 20261226-make-signoff (27 of 30 caught), and left it a survivor in run 20261224-release-1.2-clock-balance, in that run's `--release` of the top (beside the partitions' two) and in a rerun at c7bad5b on a busy machine (26 of 30). Sign-off's help says its analysis may not finish on a large design; that is taken as the cause, and was not shown.
- Mutant survivors that no test at the ports can catch (the bars are met). Equivalent in the design: two wait counters that count in another order but reach 16 at the same cycle (bank and top draws), and a lost round-robin reset at one index, since the fill partition is held in reset for two edges. Invisible at the ports: the control-register read-data sampling instant within one access, extra reads of inclusion SRAM 1, return data that loads while `uopN_valid` is 0, and a kill of an incoming bank write in the same cycle, which `uoc_fill` never sends. Out of reach: bit 27 of the read-only HITS counter, 67 million cycles away.
- The testbench reads the specification's loose bounds where it is silent: a fill is taken as visible after 100 idle cycles, and the order of outcomes around the edges of a reset is left free. It checks the return of `snoop_ready` after a page invalidate one edge later than the specification's bound.
- The Murphi models cover one bank, one set of two ways and one window half, with small limits on the number of requests (see the coherence models note).
- Two defences of the AHB-Lite crossing, the settle window after `ahb_hresetn` and the rule that the `clk` side serves a request only after seeing it low since its own reset, were shown necessary by reasoning only: the top's own phase sweep and `make check-ahb-crossing` still pass with either removed, so no test yet shows their hazard.
- The scan shift check tests shift only, not capture. The top's check covers the top's own four chains, with the partitions as black boxes, and each partition's chains are checked at its own level.
- A partition's Liberty view holds one clock-to-output arc per output, the latest path, so hold through a partition's outputs reads better on views than in flat timing at FF. Flat timing stays the reference for those paths.
- At release 1.0 the partitions' clock pins were balanced on the placement estimate with a fixed correction of 30 ps for their M7 clock wires, taken from two builds, and the tree landed within about 25 ps of its aim. The head times the trunk with M7's RC and has no constant, but the tree's estimate still stands 20 to 49 ps off the extracted top (the trunk is routed on M4 and M5, not M7), and only the ECO's flavor swaps of clock buffers, measured on the extracted top, bring the partitions within 10 ps of their aims at SS (on the release 1.2 top they stood 24.5 to 35.1 ps after their aims before the ECO, which then delayed three whole levels of the top's tree). At FF the banks stay 26.7 to 45.4 ps after the top's registers on the release 1.2 top, since the swaps aim at SS only.
- At release 1.0 the bank's hold at FF rested on 2.8 ps after flavor swaps on the capture clock. The head has no such swap and buffers the data pins short of 12 ps in the ECO with an incremental route, which routed clean on the bank (100 buffers, 0 router markers) and on `u_fill` (97 buffers, 1 marker as after its own route). On `u_fill` the router leaves the untouched `scan_out_0` port net open (DRT-0206) in every such route; the script routes that net again, but the cause has not been found (no new buffer lies on the span of its wire; the nearest is 1.9 um off it). Up to commit b1c035d the ECO took at most 100 pins, one for each of the first 100 path groups; the head takes every short pin. With 698 pins in the bank, its route stopped on an `SE` pin without an access point (DRT-1231) and then left 201 markers; with the bank's hold repaired at the tree (commit 951210a) its ECO buffers one pin and routes clean.
- The band's M4 and M6 carry 318 nets across the east stretch, at the capacity of its 10.8 um, and CUGR leaves M2 unused there. CUGR's overflow figure (8,600 to 10,200 in every build) comes from the repeater islands and the spines' crossing, where the nets drop to the cells; the detailed router has always cleared the band itself.
- The common port placer (`flow/scripts/place_ports.tcl`) keeps ports off supply straps only where they touch the north or east die edge, the edges that the partitions' ports use. The top's port script adds its own test for straps that run toward any edge, which the micro-op ports on the south edge needed, and repeats the placer's track filter to do so.
- The resizer cannot read CUGR's routes, so the top gets no timing repair after global routing, and the return nets' guides across `u_fill` are drawn again by script before detailed routing.
- At release 1.0 `u_fill`'s own hold repair put up to four hold buffers on each fill input against a minimum input delay of 0 ps. With the derived minimum budgets the buffers behind its inputs fell from 1,204 to 459 after the tree; most of its hold buffers (990) now sit on scan shift paths.
- At release 1.0, a stage's hash included the checkout's absolute path, so run 20261222-make-signoff ran every stage. The head hashes paths relative to the repository, and relocates the path of another checkout that a database names.
- OpenSTA passes no clock edge through a clock gate whose `SE` is held at 1. Up to release 1.0 the `shift` SDC held the `scan_en` port, which left every register behind a clock gate untimed in OpenSTA, and the project's flat timing in `shift` had read only the ungated registers up to and including the release runs' `make check-own` (17,117 of 19,360 flat registers unclocked). The head's `shift` SDCs hold the scan flops' `SE` pins, and flat timing in `shift` on the top of run 20261223-release-1.1-eco clocked all 19,360 registers.
- Up to release 1.0 the hand-off's `shift` SDC held the scan flops' `SE` pins in place of the `scan_en` port that sign-off's held, and so differed from it in form. At release 1.1 both are one file, which sign-off read at every level.
- The ECO stage's own variables are hashed for the partitions (`HOLD_ECO_MARGIN`, `HOLD_ECO_BUFFERS`) and the top (`HOLD_ECO_MARGIN`, `SETUP_ECO_MARGIN`); the top's ECO also reads `PARTITION_CLOCK_SKEW`, which only its tree stage hashes, so a change to it reruns the top from the tree anyway.
- Up to commit c2a62c6 the bank's hold repair after the tree was taken to loop on one scan input; it did not. About 4,570 pins started short of the 20 ps margin at FF, BUFx2 gave about 12 ps each, and repair spent its 37% buffer limit with 2,503 pins still short, which the listing after RSZ-0060 (margin in the wrong unit) did not show. With HB4xp67 the bank's repair reaches the margin with 4,451 cells, its routed ECO needs 15 hold swaps and one buffer, and sign-off reads +13.9 ps of hold at FF (run 20261223-release-1.1-one-end-budgets).

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the coherence protocol (outside CI) |
| `make test` | the checks that CI runs (`.ci/run` calls it) |
| `make place` | synthesis, floorplan and placement of every level |
| `make finish` | every level through routing and its ECO stage to GDS |
| `make signoff` | every level to GDS, the hand-off views, then `signoff` at every level and the project's own checks (`make -j2 signoff SIGNOFF_JOBS=5 SIGNOFF_JOBS_klamath_uoc=12` on this machine's 15 cores: 137 minutes at release 1.0, run 20261222-make-signoff, 192 at release 1.1, whose partitions' hold repair takes longer, and 175 at commit 585e089, run 20261226-make-signoff; `-j2` builds the two partitions side by side). `SIGNOFF_FLAGS` passes flags to every run; sign-off refuses `--release` with `--record`, so a release records in one call and passes `--release` in another |
| `make handoff` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and each mode's SDC at SS, TT and FF into `build/handoff/` |
| `make views` | copies the top's LEF and Liberty from `build/handoff/` into `views/klamath_uoc/`, which sign-off compares with a fresh hand-off |
| `make check-own` | the project's own checks: four-state reset, the register crossing with a late request route, scan shift, flat timing, clock balance, SLVT share and the floorplan checks |
| `make check-ahb-crossing` | `uoc_ahb_slave` and `uoc_csr` in Icarus with the request route 0 to 1,200 ps late over 25 `clk` phases, around a read cut short by a one-cycle `ahb_hresetn` (also in CI) |
| `make check-clock-balance` | clock insertion delay to every level's registers and skew at the port registers across each boundary, at SS, FF and TT; fails where a partition's registers land more than 10 ps from their aim at SS |
| `make report-budgets` | every partition port group's slack on the top against the partition's own budget |
| `make report-flat-boundaries` | the worst flat path across each boundary at SS and FF |
| `make report-hold-buffers` | each level's hold buffers after the tree and in the final layout, by what they feed, with its cells and their area |
| `make report-floorplan` | where the pipeline edges stand, the gaps and channels, and the utilization of every level |
| `make check-handoff` | reads the top's hand-off back in OpenSTA for each mode at SS and FF (netlist, SPEF, the mode's SDC of the corner, the kit's Liberty and the partitions' views), after `make handoff` |
| `make check-floorplan-LEVEL` | the placed level against its floorplan and scan targets; with `CHECK_STAGE=floorplan`, the level's floorplan alone, without its placed cells and chains |
| `make signoff-LEVEL` | `signoff run` of one level |
| `make picture-LEVEL` | the layout picture `doc/img/LEVEL.png` from the level's final database |

Build output goes to `build/`, which is not committed. Every stage is redone when the content of its inputs changes, so a fresh clone rebuilds every result, and every committed view, from the committed files.

CI runs `make test` through `.ci/run`. It runs the unit tests of the flow scripts, `make check-ahb-crossing`, and sign-off's lock, design, bench, coverage and mutant checks at every level, while the two partitions are placed beside them. The placed partitions then pass the placement gate (unconstrained endpoints, SDC names that match nothing, illegal macros, unconnected supplies), and the top is synthesized and floorplanned on their placed views. `signoff run --early` runs at every level. Last, `make check-floorplan-LEVEL` holds each placed partition, and the top's floorplan with `CHECK_STAGE=floorplan`, to the floorplan targets. At the top these are the 5:4 outline within its die area, the places and orientations of the banks and `u_fill`, the band and the channels beside `u_fill` (at most 12 um), the keep-out's placement blockage and M1 to M7 obstructions, the port sides, windows and layers, the routing and supply-pin layers, and the scan swap. The top is not placed in CI (Klamath-UOC plan, section "Verification"), so its chains and placed cells are checked by `make check-own` only. From a fresh clone at commit 585e089 with an empty HOME and `CI_JOBS=6`, CI passed 18 of 18 steps in 13 minutes, beside two partitions' flows (also at 3c2a53c, 226b833 and 70e023f). The top's floorplan (95 to 117 s) runs beside the early runs, so its steps add little (1,069 s at commit 28d0cb9 without the crossing check, 1,072 s without the top's steps at 0b65fc4, both on an otherwise idle machine).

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
| `tb/` | top-level testbench, its reference model, the four-state reset bench and SRAM models, kept equal to the specification's copies; tests added since are case files under `tests/cases/` |
| `model/` | Murphi models of the coherence protocol |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts, and constraints by mode |
| `designs/` | design descriptions of each level |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `scripts/` | the project's own checks and reports |
| `views/` | the top's LEF and Liberty, generated by `make views` |
| `tests/cases/`, `tests/fixtures/` | test inputs written here, and files taken from elsewhere |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | plan, interface specification, design review, budgets, floorplan and integration notes |
