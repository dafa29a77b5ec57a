# Klamath-UOC

Klamath-UOC is the micro-op cache of one core of an x86-class server chip, built on ASAP7 at 800 MHz. It holds 4,096 decoded micro-ops in four banks, looks up two 32-byte fetch windows every cycle and returns up to eight micro-ops a cycle, while a fill-and-coherence partition writes decoded lines and removes stale ones. The top, `klamath_uoc`, contains four `uoc_bank` partitions with six `fakeram7_64x256` each and one `uoc_fill` partition with two `fakeram7_256x32`.

![Merged layout of Klamath-UOC](doc/img/klamath_uoc.png)

*@PICTURE@*

## Targets and results

Every figure comes from the run in the last column (records in `runs/`), on the layouts of run 20261221-release: `uoc_bank` at commit 8412bad, `uoc_fill` at commit 3320475 (views at 964b733), the top at commit 8412bad. Figures through an SRAM rest on the kit's typical-only model and are estimates.

| Target | Level | Specification | Measured | From |
|---|---|---|---|---|
@TABLE@

## Release 1.0

@RELEASE@

## Known weaknesses

- Mutant survivors that no test at the ports can catch (the bars are met). Equivalent in the design: two wait counters that count in another order but reach 16 at the same cycle (bank and top draws), and a lost round-robin reset at one index, since the fill partition is held in reset for two edges. Invisible at the ports: the control-register read-data sampling instant within one access, extra reads of inclusion SRAM 1, return data that loads while `uopN_valid` is 0, and a kill of an incoming bank write in the same cycle, which `uoc_fill` never sends. Out of reach: bit 27 of the read-only HITS counter, 67 million cycles away.
- The testbench reads the specification's loose bounds where it is silent: a fill is taken as visible after 100 idle cycles, the walk bound is checked with 4 cycles of slack, and the order of outcomes around the edges of a reset is left free.
- The Murphi models cover one bank, one set of two ways and one window half, with small limits on the number of requests (see the coherence models note).
- Two defences of the AHB-Lite crossing, the settle window after `ahb_hresetn` and the rule that the `clk` side serves a request only after seeing it low since its own reset, were shown necessary by reasoning only: the top's own phase sweep still passed with either removed, so no test yet shows their hazard.
- The scan shift check tests shift only, not capture. The top's check covers the top's own four chains, with the partitions as black boxes, and each partition's chains are checked at its own level.
- A partition's Liberty view holds one clock-to-output arc per output, the latest path, so hold through a partition's outputs reads better on views than in flat timing at FF. Flat timing stays the reference for those paths.
- The partitions' clock pins are balanced on the placement estimate with a fixed correction of 30 ps for their M7 clock wires, taken from two builds (22 to 35 ps). A delay buffer moves a partition by 35 to 55 ps, so the tree lands within about 25 ps of its aim, and the ECO stage corrects the rest only by the flavor of the leaf and delay buffers, a few ps each.
- The bank's hold at FF rests on 2.8 ps after flavor swaps on the capture clock. The hold-buffer ECO script (`flow/scripts/eco_hold_buffers.tcl`) is kept but off: its reroute of the whole bank left 97 router markers.
- The band's M4 and M6 carry 318 nets across the east stretch, at the capacity of its 10.8 um, and CUGR leaves M2 unused there. CUGR's overflow figure (8,600 to 10,200 in every build) comes from the repeater islands and the spines' crossing, where the nets drop to the cells; the detailed router has always cleared the band itself.
- The common port placer (`flow/scripts/place_ports.tcl`) keeps ports off supply straps only where they touch the north or east die edge, the edges that the partitions' ports use. The top's port script adds its own test for straps that run toward any edge, which the micro-op ports on the south edge needed, and repeats the placer's track filter to do so.
- The resizer cannot read CUGR's routes, so the top gets no timing repair after global routing, and the return nets' guides across `u_fill` are drawn again by script before detailed routing.
- `flow/klamath_uoc/post_cts.tcl` repeats the repair steps of `flow/scripts/post_cts.tcl`. Sharing one script would rebuild both partitions from the tree, which this release did not do.
- The ECO stage's own variables are hashed for the bank (`HOLD_ECO_MARGIN`, `HOLD_ECO_BUFFERS`) and the top (`HOLD_ECO_MARGIN`); the top's ECO also reads `PARTITION_CLOCK_SKEW`, which only its tree stage hashes, so a change to it reruns the top from the tree anyway.

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the coherence protocol (outside CI) |
| `make test` | the checks that CI runs (`.ci/run` calls it) |
| `make place` | synthesis, floorplan and placement of every level |
| `make finish` | every level through routing and its ECO stage to GDS |
| `make signoff` | every level to GDS, the hand-off views, then `signoff` at every level and the project's own checks (about four hours of stages on this machine's 15 cores) |
| `make handoff` | every level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDCs into `build/handoff/` |
| `make views` | copies the top's LEF and Liberty from `build/handoff/` into `views/klamath_uoc/`, which sign-off compares with a fresh hand-off |
| `make check-own` | the project's own checks: four-state reset, scan shift, flat timing, clock balance, SLVT share and the floorplan checks |
| `make check-clock-balance` | clock insertion delay to every level's registers and skew at the port registers across each boundary, at SS, FF and TT |
| `make report-budgets` | every partition port group's slack on the top against the partition's own budget |
| `make report-flat-boundaries` | the worst flat path across each boundary at SS and FF |
| `make report-floorplan` | where the pipeline edges stand, the gaps and channels, and the utilization of every level |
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
