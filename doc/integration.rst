Klamath-UOC integration notes
=============================

Klamath-UOC is delivered as one hard block, ``klamath_uoc``, of 390.15 x
312.12 um on ASAP7. Four ``uoc_bank`` partitions and one ``uoc_fill``
partition are hardened on their own and placed inside it as macros, and the
chip sees only the top's pins. The ports, cycle rules and registers are
specified in the interface specification (Klamath-UOC interface), and the
floorplan and clocking in the plan (Klamath-UOC plan). Every view below is
written from the final databases of the flow, and the figures that only the
release run can give are left open at the end.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/``. It
reads only the final stage of each level (the results of ``make finish``), and
``FLOW_BUILD`` may name the flow folder of another build, which is read and
never written. The target stops when one of its inputs is missing. LEF,
Liberty and SDC carry a first comment line that names the target which wrote
them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
     - Written by
   * - layout
     - ``klamath_uoc.gds``
     - all
     - all
     - ``make handoff``, from ``make finish``
   * - abstract
     - ``klamath_uoc.lef``
     - all
     - all
     - ``make handoff``, committed by ``make views``
   * - timing model
     - ``klamath_uoc_slow.lib``
     - SS, 0.63 V, 100 C
     - ``func``
     - ``make handoff``, committed by ``make views``
   * - timing model
     - ``klamath_uoc_typical.lib``
     - TT, 0.70 V, 25 C
     - ``func``
     - ``make handoff``, committed by ``make views``
   * - timing model
     - ``klamath_uoc_fast.lib``
     - FF, 0.77 V, 0 C
     - ``func``
     - ``make handoff``, committed by ``make views``
   * - netlist
     - ``klamath_uoc.v``
     - all
     - all
     - ``make handoff``, from ``make finish``
   * - parasitics
     - ``klamath_uoc.spef``
     - SS, TT and FF alike
     - all
     - ``make handoff``, from ``make finish``
   * - constraints
     - ``klamath_uoc.func.sdc``
     - all
     - ``func``
     - ``make handoff``
   * - constraints
     - ``klamath_uoc.shift.sdc``
     - all
     - ``shift``
     - ``make handoff``

The partitions get the same set under their own names (``uoc_bank.gds`` to
``uoc_bank.shift.sdc``, and likewise for ``uoc_fill``). The chip needs only
the top's views. The partitions' views serve flat timing across the levels,
where each partition's SPEF is read with the path of its instance (``u_bank0``
to ``u_bank3``, ``u_fill``).

* The GDS of the top has the partitions' layouts merged in. The kit's SRAMs
  (``fakeram7_64x256``, 24 of them, and ``fakeram7_256x32``, 2) come as LEF
  and Liberty only, so the GDS holds them as empty cells of those names. The
  memories' own layouts must be merged in before tape-out.
* The LEF obstructs every layer that the block uses over the whole die, with
  two exceptions. The keep-out is left open from M1 to M7, and M9 carries only
  the supply pins, since all of the block's M9 metal is those pins. M8, which
  holds the block's own mesh, is obstructed everywhere.
* Each Liberty view is written in an OpenROAD session of its own corner, on
  the final database with its extracted parasitics and the built clock trees.
  It is constrained by the two clocks (``clk`` at 1.25 ns, ``hclk`` at
  2.0 ns) and the 5% derates, without port delays, drivers or uncertainty,
  which the chip adds itself. The top is timed on the partitions' views of the
  same corner.
* The netlists are the final ones, with the scan chains stitched, without
  physical-only cells and supply ports. The top's netlist instantiates
  ``uoc_bank`` and ``uoc_fill``, which the partitions' netlists define.
* The ASAP7 platform's extraction rules hold a single RC model, so the flow
  extracts each level once and the same SPEF goes with the SS, TT and FF
  Liberty. There is no separate minimum or maximum RC corner. The SDC's 5%
  derate on nets is the only margin on wires.
* Each mode's SDC is the one that sign-off reads, written out again on the
  final database with the slow and fast corners loaded. Every port budget then
  names its reference register, so the files no longer need the sign-off
  command's SDC helpers, which the originals source.

``make views`` copies the top's LEF and Liberty unchanged into
``views/klamath_uoc/``, where they are committed. Sign-off compares the
committed copies with those of a fresh ``make handoff``.

Estimates from the typical-only SRAM model
------------------------------------------

The SRAMs have one timing view, typical (0.7 V, 25 C), which sign-off derates
by 10% at every corner. These figures rest on it and are estimates:

* setup and hold slack on every path into or out of an SRAM, all of them
  inside the partitions,
* the SRAMs' power and the static IR drop of every level, which take 2.5 mW
  per ``fakeram7_64x256`` and 1 mW per ``fakeram7_256x32`` (62 mW in all),
* the SRAMs' outlines and pins, which come from the kit's abstract and have
  no layout behind them.

Pins
----

The table gives the pin windows as coordinates along each edge from the die's
lower left corner, read from the final database of run 20261221-make-signoff.
The pins are placed by script from the banks' positions, so the windows hold
as long as the floorplan does. The LEF is the reference for each pin's exact
shape.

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
     - ``uop0_*``, ``uop1_*``
     - 536
     - M7
     - x 151.9 to 237.2, across ``u_fill``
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
     - ``snoop_*``, then ``evict_*``
     - 115
     - M5
     - x 151.9 to 179.3
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 52
     - M5
     - x 179.5 to 191.5
   * - north
     - ``hclk``, ``ahb_*``
     - 95
     - M5
     - x 191.8 to 214.0
   * - over the die
     - ``VDD``, ``VSS``
     - 18 straps each
     - M9
     - the whole height, see Power

The signal pins add up to 1,340.

Keep-out
--------

The 24 x 24 um at the northeast corner (x 366.15 to 390.15, y 288.12 to
312.12) are left to the core's thermal sensor and process monitor. The block
holds a placement blockage and routing obstructions from M1 to M7 there, and
its GDS has no shape on those layers inside the keep-out. The block's M8 and
M9 straps do pass over it.

The keep-out lies inside the block's rectangular outline. The LEF shows it
open from M1 to M7, but its ``SIZE`` still covers it, and the ASAP7 technology
LEF defines no overlap layer to cut it out. The chip's placer must therefore be
told that the sensor may overlap the block there. The keep-out touches the
north and east edges, so the chip reaches it from outside the block.

Power
-----

The block's supply pins are its M9 straps, VSS and VDD in pairs, 1.6 um wide
and 0.8 um apart, every 21.6 um, over the whole height of the die. The first
VSS strap starts at x 3.2 um and the first VDD strap at x 5.6 um. Below them,
M8 straps of the same width and pitch run east to west, and the top's M7
straps land on the partitions' M6 supply pins. The chip connects its grid to
the M9 straps. The LEF obstructs M8 over the whole block and leaves M9 free
between the straps.

The specification allows 3% of static drop per rail. We share it as 1.0%
inside each partition and 2.0% at the top, because the drops add. Sign-off
takes ideal supply points on the M9 straps, as flip-chip bumps would give
them:

* each rail on a grid of 43.2 um by 50 um, every second strap of the rail,
* VDD on the straps at x 6.4 + 43.2 k um and VSS at x 25.6 + 43.2 k um
  (k = 0 to 8),
* rows at y 25 + 50 j um (j = 0 to 5), each a 16 um pad that feeds its strap
  at three points 6 um apart.

The chip must supply the M9 straps at least that densely. The drop of the
chip's own grid and package up to these points is not part of the block's 3%
and is the chip's to budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - the core clock, reaches every level
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - AHB-Lite fabric clock, asynchronous to ``clk``, used at the top only

Inside the block, ``clk`` drives the top's own tree and a separate tree to the
partitions' clock pins. Each partition's pin is fed early by the latency of its
own tree, so that the registers of every level are aimed at the mean arrival
of the top's own registers. The port budgets count from that mean arrival,
with 40 ps of setup and 10 ps of hold uncertainty, and the SDC applies them
with a register at the mean as reference.

The chip must therefore:

* clock the core's registers on each interface at the block's mean arrival,
  that is, deliver ``clk`` to the pin earlier by the block's latency below,
  and likewise ``hclk`` for the AHB-Lite fabric,
* keep its own skew and jitter between those registers and the mean within
  the uncertainty above,
* drive ``clk`` and ``hclk`` at least as strongly as a ``BUFx2``, which the
  SDC assumes at every input.

The Liberty arcs are referred to the clock pins and already contain the
block's internal latency, so timing the chip on them needs no extra latency
setting. Clock-domain crossing inside the block goes through two-flop
synchronizers, and the chip needs no phase relation between the two clocks.

Resets
------

The two resets are independent, and either may be applied alone.

``rst_n`` resets the ``clk`` domain:

#. Keep ``clk`` running. The flops use their reset synchronously, so a reset
   without clock edges does nothing beyond the reset synchronizer.
#. Drive ``rst_n`` low at any time. It asserts asynchronously into the
   synchronizer. The micro-op valids and every ready of the ``clk`` domain are
   0 from the fourth edge on, and the cache is empty.
#. Hold it low for at least three ``clk`` edges, by which the whole domain is
   cleared, then release it at any time. The synchronizer retimes the
   release, so the pin needs no timing to ``clk``.
#. Lookups sampled from edge 6 on are served, edge 1 being the first edge that
   samples ``rst_n`` high, and the other ports transfer once their ready is 1.
   The interface specification (section "Clocks and resets") gives these
   edges.

While ``rst_n`` is low, and while the ``clk`` domain is still leaving reset,
the AHB-Lite slave keeps running and answers every access with a two-cycle
ERROR response.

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

Full scan has 24 chains of SDFH flops. The chains were stitched after
placement and checked by a shift simulation on the final netlists of run
20261221-make-signoff (``make check-scan-LEVEL``).

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Clock
     - Flops in each chain
     - Inverting chains
   * - 4b+3 to 4b
     - ``u_bank<b>``, b = 0 to 3
     - ``clk``
     - 1,003, 1,002, 1,002, 1,002
     - from the release run
   * - 19 to 16
     - ``u_fill``
     - ``clk``
     - 549, 549, 548, 548
     - from the release run
   * - 22 to 20
     - top
     - ``clk``
     - 348, 348, 347 (bits 20 to 22)
     - from the release run
   * - 23
     - top
     - ``hclk``
     - 56
     - from the release run

No chain crosses between the clocks, so there is no lockup latch.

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

Shifting overwrites the valid bits, queues and pipelines, so a functional reset
must follow every scan test. The SRAMs have no built-in self-test and are not
covered by scan. Their read data and the first stages of the synchronizers,
which are plain flops outside the chains, are not set by the chains.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``, a 4 KB window, and answers
word accesses. ``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_hburst`` and
``ahb_hprot`` are ignored. IDLE and BUSY transfers get a zero-wait OKAY, and
every other access waits while it crosses to the ``clk`` domain and back.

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
     - [0] ENABLE, [1] FLUSH (write 1 to flush all, reads 0), [2] CLEAR
       (write 1 to clear every counter, reads 0)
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
     - 0
     - served lookups, both slots
   * - 0x014
     - HITS
     - RO
     - 0
     - returned hits
   * - 0x018
     - CONFLICTS
     - RO
     - 0
     - results with ``conflict`` set, forced misses included
   * - 0x01C
     - FORCED
     - RO
     - 0
     - forced misses
   * - 0x020
     - FILLS
     - RO
     - 0
     - accepted fills, including those later killed or dropped
   * - 0x024
     - SNOOPS
     - RO
     - 0
     - accepted line snoops
   * - 0x028
     - EVICTS
     - RO
     - 0
     - accepted evictions
   * - 0x02C
     - PAGEINV
     - RO
     - 0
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
in ``uopN_next``. Every valid/ready port holds its payload until the transfer.

Checks of the views
-------------------

We ran ``make handoff`` on the layouts of run 20261221-make-signoff and read
the views back:

* The partitions' LEF and Liberty equal those of the flow's abstract stage,
  first comment line aside, at every corner.
* OpenROAD reads the top's LEF (1,342 pins) with the ASAP7 technology LEF and
  the three Liberty views of the top.
* OpenSTA reads the top's netlist, SPEF and ``func`` SDC with the kit's SS
  Liberty and the partitions' slow views without an unmatched object. It finds
  the three setup misses at the fill port into ``u_fill`` that sign-off
  reports on that layout (-32.9 ps against sign-off's -31.8 ps), and +15.9 ps
  of hold at SS.
* The ``shift`` SDC gives the same untimed endpoints in that session as the
  original file, so writing it out changed nothing there.

We did not compare the top's Liberty with flat timing of its layout, nor the
LEF with the GDS.

Figures from the release run
----------------------------

These figures depend on the final layouts, and the release run of
``make signoff`` gives them. They are left open here rather than taken from an
earlier build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Value
   * - static IR drop, VDD and VSS (limit 1.0%)
     - each ``uoc_bank``
     - from the release run
   * - static IR drop, VDD and VSS (limit 1.0%)
     - ``uoc_fill``
     - from the release run
   * - static IR drop, VDD and VSS (limit 2.0%)
     - ``klamath_uoc``
     - from the release run
   * - power at the workload, logic and SRAMs
     - ``klamath_uoc`` with the partitions
     - from the release run
   * - ``clk`` latency, pin to the registers' mean, SS, TT, FF
     - ``klamath_uoc``
     - from the release run
   * - ``hclk`` latency, pin to the registers' mean, SS, TT, FF
     - ``klamath_uoc``
     - from the release run
   * - lookup to micro-op return, each bank (5 cycles by design)
     - ``klamath_uoc``
     - from the release run
   * - inverting scan chains
     - every level
     - from the release run
