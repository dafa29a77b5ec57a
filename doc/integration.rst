Klamath-UOC integration notes
=============================

Klamath-UOC is delivered as one hard block, ``klamath_uoc``, of 390.15 x
312.12 um on ASAP7. Four ``uoc_bank`` partitions and one ``uoc_fill``
partition are hardened on their own and placed inside it as macros, and the
chip sees only the top's pins. The ports, cycle rules and registers are
specified in the interface specification (Klamath-UOC interface), and the
floorplan and clocking in the plan (Klamath-UOC plan).

Release 1.1 (run 20261223-release-1.1-make-signoff: partitions from a fresh
clone at commit e261a32, the top's flow at commit 93dbfcb, its views at
74ec0af) changes the clocking and the micro-op pins; its figures are in the
section "Release 1.1" below, and where they differ they replace those of
release 1.0. Every other figure below comes from the layouts of release 1.0,
run 20261221-release, unless a different run is named. The top's figures
come from its third build in that run (commit 779a817), which gives SIGNOFF
PASS. Flat timing across the levels read setup 1.5 ps short on one fill port
of that build, and a last ECO round of flavor swaps on the same routing
(commit de833c7) took it to +3.8 ps. ``make signoff`` from a fresh clone at
commit 3679733 (run 20261222-make-signoff) built the same release layouts
again. What is still open is listed under "Open items" at the end.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/``. It
reads only the final stage of each level (the results of ``make finish``), and
``FLOW_BUILD`` may name the flow folder of another build, which is read and
never written. The target stops when one of its inputs is missing. LEF,
Liberty and SDC carry a first comment line that names the target which wrote
them. ``make views`` copies the top's LEF and its three Liberty views
unchanged into ``views/klamath_uoc/`` for committing.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
     - Make target
   * - layout
     - ``klamath_uoc.gds``
     - all
     - all
     - ``make handoff``, copied from ``make finish``
   * - abstract
     - ``klamath_uoc.lef``
     - all
     - all
     - ``make handoff``, then ``make views``
   * - timing model
     - ``klamath_uoc_slow.lib``
     - SS, 0.63 V, 100 C
     - ``func`` clocks
     - ``make handoff``, then ``make views``
   * - timing model
     - ``klamath_uoc_typical.lib``
     - TT, 0.70 V, 25 C
     - ``func`` clocks
     - ``make handoff``, then ``make views``
   * - timing model
     - ``klamath_uoc_fast.lib``
     - FF, 0.77 V, 0 C
     - ``func`` clocks
     - ``make handoff``, then ``make views``
   * - netlist
     - ``klamath_uoc.v``
     - all
     - all
     - ``make handoff``, copied from ``make finish``
   * - parasitics
     - ``klamath_uoc.spef``
     - SS, TT and FF alike
     - all
     - ``make handoff``, copied from ``make finish``
   * - constraints
     - ``klamath_uoc.func.slow.sdc``, ``.func.typical.sdc``, ``.func.fast.sdc``
     - SS, TT, FF, one file each
     - ``func``
     - ``make handoff``
   * - constraints
     - ``klamath_uoc.shift.slow.sdc``, ``.shift.typical.sdc``, ``.shift.fast.sdc``
     - SS, TT, FF, one file each
     - ``shift``
     - ``make handoff``

The partitions get the same set under their own names (``uoc_bank.gds`` to
``uoc_bank.shift.fast.sdc``, and likewise for ``uoc_fill``). The chip needs only
the top's views. The partitions' views serve flat timing across the levels,
where each partition's SPEF is read with the path of its instance (``u_bank0``
to ``u_bank3``, ``u_fill``).

* The top's GDS has the partitions' layouts merged in. The kit's SRAMs
  (``fakeram7_64x256``, 24 of them, and ``fakeram7_256x32``, 2) come as LEF
  and Liberty only, so the GDS holds them as empty cells of those names. The
  memories' own layouts must be merged in before tape-out.
* The LEF obstructs every layer that the block uses over the whole die, with
  two exceptions. The keep-out is left open from M1 to M7, and M9 carries only
  the supply pins, because all of the block's M9 metal is those pins. M8,
  which holds the block's own mesh, is obstructed everywhere.
* Each Liberty view is written in an OpenROAD session of its own corner, on
  the final database with its extraction and the built clock trees. It is
  constrained by the two clocks (``clk`` at 1.25 ns, ``hclk`` at 2.0 ns) and
  the 5% derates, without port delays, drivers or uncertainty, which the chip
  adds itself. ``scan_en`` and ``test_mode`` are not held, so the scan ports
  have arcs too. The top is timed on the partitions' views of the same
  corner.
* The netlists are the final ones, with the scan chains stitched, without
  physical-only cells and supply ports. The top's netlist instantiates
  ``uoc_bank`` and ``uoc_fill``, which the partitions' netlists define.
* The ASAP7 platform's extraction rules hold a single RC model, so the flow
  extracts each level once and the same SPEF goes with the SS, TT and FF
  Liberty. The top's SPEF equals the extraction that sign-off read at all
  three corners, its date line aside. There is no separate minimum or maximum
  RC corner, and the SDC's 5% derate on nets is the only margin on wires.
* Each mode's SDC is the one that sign-off reads, written out again on the
  final database once for each corner, with that corner alone loaded as in
  sign-off. Every port budget then names its reference register, the register
  nearest the mean clock arrival at that corner, so the files no longer need
  the sign-off command's SDC procedures, which the originals source. Use the
  file of the corner that is timed. Written once with SS and FF loaded
  together, as up to commit 3679733, the ``func`` SDC took another reference
  register at FF and read hold 0.9 ps off sign-off's there.
* The ``shift`` SDC is sign-off's own: it holds the scan flops' ``SE`` pins
  at 1 (1,099 pins at the top's own level) and leaves the ``scan_en`` port
  free. OpenSTA passes no clock edge through a clock gate whose ``SE`` is
  held at 1 and leaves every register behind it untimed without a message,
  so with the port held, as up to release 1.0, 962 of the top's 1,109
  registers had no clock in ``shift``. The logic that ``scan_en`` drives
  besides the flops and gates, such as the SRAM enables, is timed with it
  free, which can only add paths. Up to release 1.0 the hand-off rewrote the
  port into the pins and so differed from sign-off's file in form.

Estimates from the typical-only SRAM model
------------------------------------------

The kit's SRAM Liberty has one corner, typical (0.70 V, 25 C). The
partitions' constraints and their view writer derate its cell delays by 10%
at every corner (0.90 early, 1.10 late). These figures rest on that model and
are estimates:

* setup and hold slack on every path into or out of an SRAM, all of them
  inside the partitions, and so the partitions' Liberty views,
* the SRAMs' power, and with it the power and the static IR drop of every
  level (see "Power" below),
* the SRAMs' outlines and pins, which come from the kit's abstract and have
  no layout behind them.

Pins
----

The table gives the pin windows as coordinates along each edge from the die's
lower left corner, read from the final layout of run 20261221-release, third
build of the top (commit 779a817). The pins are placed by script from the
partitions' positions and keep clear of the top's straps on their layer, so
the windows hold as long as the floorplan and the grid do. The north windows
lie up to 0.6 um further east than in the second build, because the ports now
keep clear of the extra M5 pair at x 158.6 um. The LEF is the reference for
each pin's exact shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Window (um)
   * - west
     - ``lookup0_*``
     - 89
     - M4
     - y 151.2 to 160.8, in the band
   * - west
     - ``lookup1_*``
     - 89
     - M6
     - y 151.2 to 160.8, in the band
   * - south
     - ``uop0_*``
     - 268
     - M7
     - x 152.0 to 194.9, across ``u_fill``
   * - south
     - ``uop1_*``
     - 268
     - M7
     - x 195.1 to 238.0, across ``u_fill``
   * - east
     - ``fill_data[255:0]``
     - 256
     - M4
     - y 162.0 to 201.3, the strip beside ``u_bank1``
   * - east
     - ``fill_valid``, ``fill_ready``, ``fill_laddr``, ``fill_ppage``,
       ``fill_icidx``, ``fill_count``, ``fill_next``
     - 108
     - M6
     - y 161.9 to 201.1
   * - north
     - ``snoop_*``
     - 58
     - M5
     - x 151.9 to 166.0
   * - north
     - ``evict_*``
     - 57
     - M5
     - x 166.2 to 179.3
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - M5
     - x 179.5 to 180.2
   * - north
     - ``scan_in[23:0]``, then ``scan_out[23:0]``
     - 48
     - M5
     - x 180.4 to 191.5
   * - north
     - ``hclk``, ``ahb_*``
     - 95
     - M5
     - x 191.7 to 214.0
   * - over the die
     - ``VDD``, ``VSS``
     - 36 straps each
     - M9
     - the whole height, see "Supply hook-up"

The signal pins add up to 1,340, and the layout has 1,342 pins with the two
supplies. The constraints assume that a ``BUFx2_ASAP7_75t_R`` drives every
input, ``clk`` and ``hclk`` included, and that every output sees 10 fF. The
chip must drive and load the pins no worse than that, or the port budgets
below no longer hold.

Keep-out
--------

The 24 x 24 um at the northeast corner (x 366.15 to 390.15, y 288.12 to
312.12) are left to the core's thermal sensor and process monitor. The block
holds a placement blockage and routing obstructions from M1 to M7 there, and
no cell or wire of the block on those layers enters it. The block's M8 and M9
straps do pass over it.

The keep-out lies inside the block's rectangular outline. The LEF shows it
open from M1 to M7, but its ``SIZE`` still covers it, and the ASAP7 technology
LEF defines no overlap layer to cut it out. The chip's placer must therefore
be told that the sensor may overlap the block there. The keep-out touches the
north and east edges, so the chip reaches it from outside the block.

Supply hook-up
--------------

The top's grid is an M8/M9 mesh over the whole die. M7 straps below it run
north to south every 10.8 um and land on the partitions' M6 supply pins, and
the top's own rows get M1/M2 rails and M5/M6 straps tied up to M7. The chip
connects only to the M9 straps, which are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - VSS centres (um)
     - VDD centres (um)
     - Straps of each rail
   * - M9
     - north to south, full height
     - 1.6
     - 10.8
     - x 4.0 + 10.8 k
     - x 6.4 + 10.8 k
     - 36 (k = 0 to 35)
   * - M8
     - east to west, full width
     - 1.6
     - 10.8
     - y 4.0 + 10.8 k
     - y 6.4 + 10.8 k
     - 29 (k = 0 to 28)

VSS and VDD thus stand in pairs 0.8 um apart. The LEF obstructs M8 over the
whole block and leaves M9 free between the straps.

Sign-off takes ideal supply points on the M9 straps, as flip-chip bumps would
give them:

* each rail on a grid of 43.2 um by 50 um, on every fourth strap of the rail,
* VDD on the straps at x 6.4 + 43.2 k um and VSS on those at x 25.6 + 43.2 k
  um (k = 0 to 8), so VSS lies 19.2 um east of VDD,
* rows at y 25 + 50 j um (j = 0 to 5), each a 16 um pad that feeds its strap
  at three points 6 um apart (162 points a rail).

The chip must feed the M9 straps at least that densely. The drop of the
chip's own grid and package up to these points is not part of the block's
budget and is the chip's to carry.

Static IR drop
--------------

The specification allows 3% of static drop per rail. It is shared as 1.0%
inside each partition and 2.0% at the top, because the drops add. Each
partition is solved with ideal supplies on its M6 pins, and the top with the
bump points above. The solver applies 0.70 V, and the percentages are of that
voltage.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Worst point
   * - ``uoc_bank``
     - 1.0%
     - 0.336% (2.35 mV)
     - 0.337% (2.36 mV)
     - SRAM ``u_data1`` and the register clock buffers
   * - ``uoc_fill``
     - 1.0%
     - 0.599% (4.19 mV)
     - 0.606% (4.24 mV)
     - the SRAMs' clock buffer near the partition's north edge
   * - ``klamath_uoc``
     - 2.0%
     - 1.657% (11.6 mV)
     - 1.533% (10.7 mV)
     - VDD at the centre of ``u_fill`` (x 195.1, y 22.8), VSS at x 369.7,
       y 162.0 in the band's rows under the strip

These are the figures of run 20261221-release, third build of the top
(commit 779a817). The top's solve counts each partition with the power of its
own passing run, 32.29 mW for each bank and 10.08 mW for ``u_fill``, drawn at
its centre. On VDD the centres read 1.38 to 1.56% for the banks and 1.66% for
``u_fill``, which is the worst point of the rail, and on VSS 1.24 to 1.47% and
1.20%.

The rows above the north-west corner of ``u_fill``, beside ``u_bank2``, were
the weak point of the grid. They hold the return's port buffers and are fed
mostly through their M1 and M2 rails, because the partitions' halos stop the
top's M5 and M6 straps short of the corner. In the second build of the top
(commit d95915b) they read 2.26% on VDD, over the top's share. The third build
adds an M5 pair halfway between the regular ones up the south spine's west
side (x 158.6 um), and the same rows now read 1.10%. The M8/M9 pairs every
10.8 um had earlier brought the banks' centres down from 2.16%, read with
pairs every 21.6 um (run 20261221-closure). Both rails are now within the
top's 2.0% share.

Power
-----

Sign-off computes power at TT (0.70 V, 25 C) in the ``func`` mode, with the
activity of the testbench's workload run (4,418 ns with ``clk`` at 1.25 ns and
``hclk`` at 2.0 ns, sustained lookups at 8 micro-ops a cycle with concurrent
fills). The activity comes from a simulation without cell delays, so glitch
power is left out. Each partition's figure is that of its own run. The bank's
activity is that of ``u_bank0``, and every copy counts with it.

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - SRAMs (mW)
     - Logic and clock (mW)
   * - ``uoc_bank``, each
     - 32.29
     - 29.14
     - 3.15
   * - ``uoc_fill``
     - 10.08
     - 6.57
     - 3.51
   * - top's own cells
     - 10.49
     - none
     - 10.49, of which clock 1.84
   * - ``klamath_uoc`` as signed off (10.49 + 10.08 + 4 x 32.29)
     - 149.7
     - 123.1
     - 26.6

The SRAM power is an estimate. Each SRAM is counted with the kit's typical
Liberty at the workload's activity (2.29 to 2.41 mW per
``fakeram7_64x256``, 2.29 mW per ``fakeram7_256x32``) and, added to that,
with the specification's drop-analysis figure (2.5 mW per 64x256 and 1.0 mW per
256x32, the ``power.macro_mw`` of each partition's sign-off limits). The drop
analysis thus took 4.79 to 4.91 mW per 64x256 and 3.28 mW per 256x32, which
is more than the specification asks for.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Relation
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 40 ps, 10 ps
     - the core clock, reaches every level
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 40 ps, 10 ps
     - AHB-Lite fabric clock, asynchronous to ``clk``, used at the top only

Inside the block, ``clk`` drives the top's own tree and a separate trunk to
the partitions' clock pins. Each partition's pin is fed early by the register
latency of its own view, so that the registers of every level are aimed at
the mean arrival of the top's own registers. One partition is clocked later on
purpose: ``u_fill`` by 60 ps, which gives its inputs from the north and east
ports more time. At release 1.0 ``u_bank0`` and ``u_bank1`` were clocked
20 ps late as well, to give back the time that ``u_fill``'s late clock takes
from its outputs into them; release 1.1 aims every bank at the top's
registers, since its layout leaves those outputs 118.2 ps or more in flat
timing. The port budgets count from the mean
arrival of the top's registers on the interface's clock, with a register at
that mean as reference.

The clock network delay from each pin to the registers is given below. The
top's means are sign-off's on the extracted top, and the ranges and the
partitions' figures come from the project's flat clock balance check on the
same layouts, which gives the same means for the top.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to top registers, mean (min to max)
     - ``hclk`` to top registers, mean
     - ``clk`` to bank registers, means
     - ``clk`` to ``u_fill`` registers, mean
   * - SS
     - 478.8 ps (449.4 to 494.7)
     - 74.6 ps
     - 479.9 to 482.8 ps
     - 536.5 ps
   * - TT
     - 353.8 ps (329.8 to 365.7)
     - 55.8 ps
     - 375.6 to 381.9 ps
     - 413.7 ps
   * - FF
     - 282.2 ps (261.2 to 291.6)
     - 45.1 ps
     - 314.6 to 323.0 ps
     - 340.8 ps

The top has 1,046 registers on ``clk`` and 58 on ``hclk``. At SS its port
registers lie within 17.4 ps of the mean on ``clk`` (719 registers) and
1.0 ps on ``hclk`` (55). The banks' registers stand 1.1 to 4.0 ps after the
top's at SS and 32 to 41 ps after them at FF, and ``u_fill``'s 57.7 ps and
58.6 ps after them. Flat timing covers these offsets inside the block.

The chip must therefore:

* clock the core's registers on each interface at the block's reference
  arrival, that is, deliver ``clk`` to the pin earlier than to those registers
  by the top's mean latency above (478.8 ps at SS, 282.2 ps at FF), and
  likewise ``hclk`` for the AHB-Lite fabric,
* keep its own skew and jitter between those registers and the reference
  within the uncertainty above, which the budgets already carry,
* give the block both clocks with no phase relation. Every crossing inside
  the block goes through two-flop synchronizers.

The Liberty arcs are referred to the clock pins and already contain the
block's internal latency, so timing the chip on them needs no extra latency
setting.

Resets
------

The two resets are independent, and either may be applied alone. The
testbench applies each alone in mid-traffic and accesses the block in the
first cycle after each ends, and those runs passed on the RTL and on the
netlists of run 20261221-release, the top's from its third build.

``rst_n`` resets the ``clk`` domain:

#. Keep ``clk`` running. The flops use their reset synchronously, so a reset
   without clock edges does nothing beyond the reset synchronizer.
#. Drive ``rst_n`` low at any time. It asserts asynchronously into the
   synchronizer, and the constraints bound the pin to the synchronizer to one
   ``clk`` period. The micro-op valids and every ready of the ``clk`` domain
   are cleared by the third edge, and the cache is empty.
#. Hold it low for at least three ``clk`` edges, by which the whole domain is
   cleared, then release it at any time. The synchronizer retimes the
   release, so the pin needs no timing to ``clk``.
#. Lookups sampled from edge 6 on are served, edge 1 being the first edge that
   samples ``rst_n`` high. ``fill_ready``, ``snoop_ready`` and
   ``evict_ready`` stay 0 up to edge 6. The interface specification (section
   "Clocks and resets") gives these edges.

The AHB-Lite slave keeps running through a reset of ``rst_n``. The interface
specification (section "AHB-Lite registers") gives the accesses around it
that complete with an ERROR response.

``ahb_hresetn`` resets the ``hclk`` domain as AHB-Lite requires:

#. Keep ``hclk`` running.
#. Drive ``ahb_hresetn`` low and release it synchronously to ``hclk``. It is
   used without a synchronizer and is timed as an AHB-Lite input (1,000 ps).
#. The first transfer after the release is accepted. It may wait until an
   access cut short by the reset has finished its crossing.

A reset of ``ahb_hresetn`` alone leaves the cache running. At power-up both
resets are asserted with both clocks running, and they may be released in any
order.

Scan and test
-------------

Full scan has 24 chains of SDFH flops, 19,329 flops in all. The chains are
stitched after placement, and no chain crosses between the clocks, so there is
no lockup latch. The lengths and inversions below were traced on the final
netlists of run 20261221-release, the top's from its third build (commit
779a817), and the shift simulation passed on every chain of every level
(``make check-scan-LEVEL``). A chain is inverting when the bit
at ``scan_out`` is the complement of the bit shifted in. The buffers between
the top's ports and the partitions' scan pins do not invert.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Clock
     - Flops in each chain
     - Inverting bits
   * - 4b+3 to 4b
     - ``u_bank<b>``, b = 0 to 3
     - ``clk``
     - 1,003, 1,002, 1,002, 1,002
     - 0, 4, 8, 12
   * - 19 to 16
     - ``u_fill``
     - ``clk``
     - 549, 549, 548, 548
     - 16, 17
   * - 22 to 20
     - top
     - ``clk``
     - 347, 348, 348 (bits 22 to 20)
     - 22
   * - 23
     - top
     - ``hclk``
     - 56
     - none

A load takes 1,003 shift cycles, 10.03 us at 100 MHz. In ``shift`` mode every
port, ``rst_n`` and the scan ports included, has a fifth of the 10 ns period
(2,000 ps) as its input or output budget on its interface's clock, and chain
23 is timed on ``hclk``. In ``func`` mode the scan ports are static.

The tester drives the control pins in this order:

#. Set ``test_mode`` to 1 first, with ``rst_n`` high. The reset tree then
   follows the ``rst_n`` pin instead of the reset synchronizer, whose flops
   are in no chain.
#. Set ``scan_en`` to 1 and shift with both clocks at 100 MHz. ``scan_en``
   holds every SRAM chip enable off and forces every clock gate open.
#. Capture with ``scan_en`` at 0 and ``test_mode`` still 1.
#. To leave test, set ``scan_en`` to 0, assert ``rst_n`` and
   ``ahb_hresetn``, set ``test_mode`` to 0 while ``rst_n`` is still low, and
   then release both resets as above.

``test_mode`` is a constant in the constraints of both modes, and ``scan_en``
in those of ``func``. In ``shift`` the ``scan_en`` port is free and the scan
flops' ``SE`` pins are held at 1 (see "Hand-off views"). No mode times a
change of ``test_mode``, or of ``scan_en`` at the scan flops, so the tester
must change them only while both clocks are stopped. Switching ``test_mode``
with ``rst_n`` high on the way in, and with ``rst_n`` low on the way out,
keeps the reset tree's input from glitching.

Shifting overwrites the valid bits, queues and pipelines, so a functional reset
must follow every scan test. The SRAMs have no built-in self-test and are not
covered by scan. Their read data and the first stages of the synchronizers,
which are plain flops outside the chains, are not set by the chains.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``, a 4 KB window, as word
offsets (``ahb_haddr[11:2]``) and answers word accesses. ``ahb_haddr[1:0]``,
``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are ignored, and only
``ahb_hwdata[2:0]`` is written anywhere. IDLE and BUSY transfers get a
zero-wait OKAY, and every other access waits while it crosses to the ``clk``
domain and back. The registers live in the ``clk`` domain and are reset by
``rst_n``, not by ``ahb_hresetn``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x00000001
     - [0] ENABLE (at 0 every lookup misses), [1] FLUSH (write 1 to
       flush all, reads 0), [2] CLEAR (write 1 to clear every counter,
       reads 0)
   * - 0x004
     - STATUS
     - RO
     - 0x00000000
     - [0] WALK, a page invalidate is in progress
   * - 0x008
     - CONFIG
     - RO
     - 0x00040408
     - [3:0] write-queue depth (8), [11:8] banks (4), [19:16] ways (4)
   * - 0x010
     - LOOKUPS
     - RO
     - 0x00000000
     - results (``uopN_valid`` = 1), both slots
   * - 0x014
     - HITS
     - RO
     - 0x00000000
     - returned hits
   * - 0x018
     - CONFLICTS
     - RO
     - 0x00000000
     - results with ``conflict`` set, forced misses included
   * - 0x01C
     - FORCED
     - RO
     - 0x00000000
     - forced misses
   * - 0x020
     - FILLS
     - RO
     - 0x00000000
     - accepted fills, including those later killed or dropped
   * - 0x024
     - SNOOPS
     - RO
     - 0x00000000
     - accepted line snoops
   * - 0x028
     - EVICTS
     - RO
     - 0x00000000
     - accepted evictions
   * - 0x02C
     - PAGEINV
     - RO
     - 0x00000000
     - accepted page invalidates

The counters are 32 bits wide and wrap. Writes to read-only or unmapped
offsets are ignored, and unmapped offsets read 0. The interface specification
(section "AHB-Lite registers") gives the full behaviour, including accesses
around either reset.

Rules the decoders and front end must keep
------------------------------------------

The block relies on rules that it does not check. The decoders and the
instruction cache keep the rules of the fill and coherence interface in the
interface specification (section "Fill"). They cover instructions that cross
a line, decodes in flight when a snoop, eviction or page invalidate is
presented, replacement at an ``icidx`` ahead of its eviction, and evictions
behind a waiting snoop. The coherence models found a stale hit or a lost
inclusion bit for each rule that was left out.

The front end keeps the rules of the section "Lookup and return". A result
with ``conflict`` set is looked up again and never decoded or filled, and a
window that continues in another way is looked up again at the offset returned
in ``uopN_next``. Every valid/ready port holds its payload until the transfer,
and the senders on the fill, snoop and eviction ports hold ``valid`` at 0
while ``rst_n`` is low (section "Conventions").

Checks of the views
-------------------

``make handoff`` ran on the layouts of run 20261221-release, with the
third build of the top (commit 779a817), and the views were read back:

* The partitions' LEF and Liberty equal those of the flow's abstract stage,
  first comment line aside, at every corner.
* The top's LEF and three Liberty views under ``views/klamath_uoc/`` equal
  those in ``build/handoff/``, and sign-off's rebuilt check, which compares
  them with the views of a fresh hand-off, passed.
* OpenROAD reads the top's LEF (390.15 x 312.12 um, 1,342 pins) with the
  ASAP7 technology LEF and the three Liberty views of the top.
* OpenSTA reads the top's netlist, SPEF and ``func`` SDC with the kit's SS
  Liberty and the partitions' slow views without an unmatched object. It
  reads +0.8 ps of setup at SS on ``fill_data[49]`` into ``u_fill``, against
  sign-off's +0.8 ps on the same path, and +28.6 ps of hold at SS, as
  sign-off does.

From a fresh clone at commit 3679733, ``make signoff`` ran ``make handoff``
on the rebuilt layouts before the top's sign-off, and the top's ``rebuilt``
check found the committed LEF and the three Liberty views equal to that
hand-off's (4 of 4 items, run 20261222-make-signoff).

``make check-handoff`` now reads the top's hand-off back in OpenSTA for each
mode at SS and FF: the top's netlist, SPEF and the mode's SDC of that corner,
the kit's Liberty of the corner and the partitions' handed-over views. It
fails on a missing view, a link or SPEF error, an SDC line that matches no
object, a loaded driver without parasitics, a register clock pin that no
clock edge reaches, or negative slack. It failed on a hand-off with a missing
SDC, on one with an SDC line naming no port, and on a ``shift`` SDC that holds
the ``scan_en`` port (962 of the top's 1,109 register clock pins without a
clock edge, see below).

OpenSTA passes no clock edge through a clock gate (ICG) whose ``SE`` is held
at 1, and leaves every register behind it untimed without a message.
Sign-off times them. Up to release 1.0 the ``shift`` SDC that sign-off reads
held the ``scan_en`` port at 1, which reaches the gates' ``SE``, so ``make
handoff`` wrote the hand-off's ``shift`` SDC with the scan flops' ``SE`` pins
held in its place. From release 1.1 sign-off's own ``shift`` SDC holds the
pins (see the view list above), and the hand-off writes it out unchanged.
Flat timing still moves a case analysis on the port to the pins before it
times ``shift`` (``scripts/clock_edges.tcl``), which now finds none to move. The
read-back fails when any register clock pin sees no clock edge, and it failed
so on the ``shift`` SDC as written before this change (962 of 1,109). On the
fresh clone's layouts, with the hand-off of the final commit:

.. list-table:: Read-back of the top's hand-off against sign-off, run 20261222-make-signoff (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, read back
     - Setup, sign-off
     - Hold, read back
     - Hold, sign-off
   * - ``func``, SS
     - 6.3 (``fill_valid`` into ``u_fill``)
     - 6.3
     - 28.6 (``u_lookup.laddr1[5]``)
     - 28.6
   * - ``func``, FF
     - 222.5
     - 222.5
     - 11.8 (``u_lookup.ppage0[6]``)
     - 11.8
   * - ``shift``, SS
     - 592.1
     - 592.1
     - 28.6 (``u_lookup.laddr1[5]``)
     - 28.6
   * - ``shift``, FF
     - 923.4
     - 923.4
     - 11.8 (``u_lookup.ppage0[6]``)
     - 11.8

The hand-off reads the same as sign-off in both modes at both corners.

The top's Liberty has not been compared with flat timing of its layout, nor
the LEF with the GDS.

Release 1.1
-----------

From ``make check-clock-balance`` on the release 1.1 layouts (flat, the
clone's sign-off netlists and extraction); the top's means are those of the
flat check, which sign-off's equal at release 1.0:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to top registers, mean (min to max)
     - ``clk`` to bank registers, means
     - ``clk`` to ``u_fill`` registers, mean
   * - SS
     - 462.2 ps (433.5 to 480.7)
     - 454.9 to 469.7 ps
     - 529.5 ps
   * - TT
     - 339.9 ps (320.1 to 355.4)
     - 357.3 to 376.4 ps
     - 412.3 ps
   * - FF
     - 269.0 ps (255.5 to 282.2)
     - 300.8 to 322.8 ps
     - 345.1 ps

At SS the banks stand -7.3 to +7.5 ps from the top's registers and
``u_fill`` +67.3 ps, each within 7.5 ps of its aim; at FF the banks stand
31.8 to 53.8 ps after them and ``u_fill`` 76.1 ps, since the balance aims at
SS only. The chip's reference arrival is therefore 462.2 ps at SS and
269.0 ps at FF after the ``clk`` pin. Sign-off at the top: port registers
within 28.5 ps of the mean on ``clk`` at SS, clock slew 20.8 ps at TT, static
drop 1.60% on VDD and 1.46% on VSS with the partitions' power counted, and
148.8 mW at TT on the workload run. Flat timing: func SS setup +22.5 ps, FF
hold +10.6 ps in both modes.

Release 1.2
-----------

From ``make check-clock-balance`` on the release 1.2 layouts (run
20261224-release-1.2-clock-balance, flat, sign-off's netlists and
extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to top registers, mean (min to max)
     - ``clk`` to bank registers, means
     - ``clk`` to ``u_fill`` registers, mean
   * - SS
     - 464.7 ps (447.1 to 485.1)
     - 455.4 to 466.4 ps
     - 525.9 ps
   * - TT
     - 344.7 ps (328.9 to 361.0)
     - 357.9 to 373.5 ps
     - 409.3 ps
   * - FF
     - 274.8 ps (261.1 to 288.7)
     - 301.5 to 320.2 ps
     - 342.4 ps

At SS the banks stand -9.3 to +1.7 ps from the top's registers and
``u_fill`` +61.2 ps, each within 9.3 ps of its aim; at FF the banks stand
26.7 to 45.4 ps after them and ``u_fill`` 67.6 ps, since the balance aims at
SS only. The chip's reference arrival is therefore 464.7 ps at SS and
274.8 ps at FF after the ``clk`` pin, as sign-off's ``clock_arrival`` figures
give it. Sign-off at the top: port registers within 20.5 ps of the mean on
``clk`` at SS, clock slew 32.7 ps at TT, static drop 1.60% on VDD and 1.46%
on VSS with the partitions' power counted, and 148.86 mW at TT on the
workload run. Flat timing: func SS setup +22.5 ps, FF hold +10.6 ps in both
modes.

The micro-op pins on the south edge are drawn on M7 from the die's edge
across ``u_fill`` to 0.6 um above it (45.42 um long, 0.032 um wide), one
track each, so the chip's route reaches them at the south edge as before;
the pins' length is the top's own wire over ``u_fill``.

Open items
----------

The testbench measures 5 cycles from lookup to micro-op return at every bank
and 8.0 micro-ops a cycle in the workload run, on the RTL and the netlists.
The sign-off state of each level on the release 1.2 layouts, with
``signoff run --release`` in runs 20261224-release-1.2 (the partitions) and
20261224-release-1.2-clock-balance (the top), is:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Open
   * - ``uoc_fill``
     - SIGNOFF PASS, with and without ``--release``
     - +6.7 ps
     - +3.7 ps
     - none at sign-off; the release's own hold target of +10 ps is missed
   * - ``uoc_bank``
     - SIGNOFF PASS, with and without ``--release``
     - +12.6 ps
     - +13.9 ps
     - none
   * - ``klamath_uoc``
     - SIGNOFF PASS, with and without ``--release``
     - +29.6 ps
     - +11.1 ps
     - none. Every check passes, static IR drop (1.60% on VDD), LVS, DRC,
       routing, the committed views and the levels check included.

At release 1.0, the top's worst setup path on the views is ``fill_valid`` into ``u_fill``,
and its worst hold path at FF is ``scan_in[22]`` into ``u_lookup``. In the
top's third build (commit 779a817), before its last ECO round, flat timing
across the levels read setup -1.5 ps at SS in ``func`` on the fill port into
``u_fill/u_path.u_f1.q[49]``, where sign-off on the partitions' views read
+0.8 ps. The top's ECO stage then swapped 36 more cells from RVT to LVT on
paths with less than 12 ps of setup, on the same routing. On that release
layout flat timing passes in both modes: setup +3.8 ps and hold +25.8 ps at
SS and hold +3.9 ps at FF in ``func`` (runs 20261221-release and
20261222-make-signoff), and hold +22.7 ps at SS and +3.9 ps at FF in
``shift``, with every register clocked (``scripts/clock_edges.tcl``, run
20261222-make-signoff). Both runs' ``make check-own`` had read +32.0 ps
and +6.3 ps in ``shift`` from the registers on ungated clocks alone: 17,117
of the 19,360 flat registers got no clock edge there (see "Checks of the
views").
