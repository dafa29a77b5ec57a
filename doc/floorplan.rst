Klamath-UOC floorplan
=====================

The floorplan follows the data flow of the plan: lookups enter on the west and
cross the band to the spine, the four banks face the spine with their port
windows next to the band, the crossbar and return registers sit in the south
spine above ``u_fill``, and the fill bus comes in from the strip beside
``u_bank1``. Every outline below is derived from the synthesized netlist and
written by the flow's scripts, which find macros by master name and ports by
bus name.

Measured figures are from the release layouts of run 20261221-release unless
they name another run, read with ``make report-floorplan`` and ``make
check-clock-balance-SS`` (and ``-TT``, ``-FF``) on those layouts. The top's
release layout (its flow at commit de833c7) is its third build in that run
(commit 779a817), built again from the floorplan with an extra M5 pair in the
grid (see Power), and a last ECO round of flavor swaps on the same routing.
The places, gaps, utilization and clock arrivals below read the same before
and after that round.

Sizes
-----

A partition's outline keeps one side fixed by its SRAMs and takes the other
from its area: standard cells as synthesized, plus what the scan swap adds,
plus the macros, over the starting utilization. The bank's numbers are from its
first synthesis at a write-queue depth of 8 (run 20261220-bank-depth), the fill
partition's from its synthesis with the held fill's compare on registers (run
20261221-uoc_fill-port-compare).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Cell area with scan (um2)
     - Macro area (um2)
     - Utilization
     - Fixed side
     - Outline (um)
   * - ``uoc_bank``
     - 13,117
     - 2,438.6
     - 9,336.6
     - 52%
     - height, three SRAMs (140.4) and 36 rows
     - 150.930 x 150.660 die, 150.930 x 150.120 core
   * - ``uoc_fill``
     - 8,215
     - 1,342.6
     - 702.2
     - 54%
     - height, one SRAM (42.0) and 8 rows
     - 85.536 x 44.820 die, 85.536 x 44.280 core
   * - ``klamath_uoc``
     - see below
     -
     -
     -
     - 5:4, two bank rows and the band
     - 390.150 x 312.120

At the default depth of 4 the bank had 10,584 cells and an outline of
141.966 um. Depth 8 came nearest the planned 19,000 cells.

The fill partition is smaller than planned (8,215 cells against 18,000), so it
takes 85.5 um of the south spine's 88.3 um and 44.8 um of its height. The
channels left on either side are given under Top.

Bank
----

* The six ``fakeram7_64x256`` stand in two columns of three, stacked from the
  south edge, flush with the west and east edges. The west column is turned
  MY so that its pins face east. The east column is R0, pins facing west.
  The logic column between them is 84.4 um wide.
* Each SRAM's y is a whole number of M4 track pitches (48 nm), since its pin
  stubs are on M4 and lie between tracks otherwise. The lowest SRAM stands at
  0.288 um, the first such point above the core's edge, and the SRAMs of a
  column are 0.288 um apart. Abutted SRAMs left router markers between the
  upper one's lowest pin and the lower one's obstruction.
* The tag and crosscheck arrays take the top row (``u_tag`` west,
  ``u_xcheck`` east), nearest the port window and the result register. The
  data ways fill the two rows below (``u_data0`` and ``u_data1``, then
  ``u_data2`` and ``u_data3``).
* The 9.1 um between the columns' top and the core's edge holds 33 rows of
  cells across the full width. The SRAMs' offsets take three of the 36 rows
  that sized the outline.
* All 784 signal ports lie on the east edge over the 100 um nearest the band,
  on M6, and cross the east SRAM column on M6. The window ends 5.8 um above
  ``u_fill``'s top edge at the top. From the band down: lookup,
  result, kill, flush, invalidate and walk, reset and scan, and the write
  port, which the fill partition drives from the far end of the spine. The
  clock takes the last micron of the window alone, because the tree's
  double-spacing rule on its root net is broken by a port on the next track.
* The M6 supply straps stand 10.8 um apart (twice the M5 pitch). The ports
  keep one free track more beside each strap than the spacing rule needs,
  and use 783 of the window's 1,410 free tracks (55%). Over 80 um they had
  used 68%, and ports on the track next to a strap had their wires shorted to
  the strap's end by the top's router.

Fill partition
--------------

* The two ``fakeram7_256x32`` stand at the west (MY) and east (R0) ends,
  flush with the south edge, pins facing the logic between them.
* All 933 signal ports lie on the north edge on M5, from west to east:
  snoops, evictions and control, the bank bus, and the fill port, which comes
  from the east. Those above the SRAMs turn onto M6 over them.

Top
---

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Port window
   * - ``u_bank0``
     - 0, 161.436
     - MX
     - east edge, next to the band
   * - ``u_bank1``
     - 215.220, 161.436
     - R180
     - west edge, next to the band
   * - ``u_bank2``
     - 0, 0
     - R0
     - east edge, next to the band
   * - ``u_bank3``
     - 239.220, 0
     - MY
     - west edge, next to the band
   * - ``u_fill``
     - 152.352, 0
     - R0
     - north edge

* The partitions sit on the top's routing tracks of their pin layers, so the
  north banks stand 0.024 um below the die's edge. The band is the only long
  plain channel.
* A partition's die has one spare row height above and below its core, so
  that the edge rails get their vias.
* ``u_fill`` stands in the middle of the south spine, and its channels to
  ``u_bank2`` and ``u_bank3`` are obstructed on M1 to M6. No partitions abut,
  and the floorplan check fails on a gap under 1.0 um.
  Snapped east from ``u_bank2``'s edge, ``u_fill`` had stood 0.03 um from it,
  and the two partitions' M6 shapes broke M6.S.2 there.
* The band's rows are cut away except for 10 um at its west end, which holds
  the lookups' port buffers and their first repeaters, a repeater island in
  each plain stretch (x 72 to 88 um for the lookups and 287 to 309 um for the
  fill bus), the crossing of the spines and its east end under the strip.
  Every net that spans an island gets a repeater there before the resizer's
  own repair, so that no wire runs more than 63 um along the band, which
  takes under 20 ps of wire delay even on M2. Without the islands the fill
  bus crossed 127 um of band and the lookups 141 um, and setup at SS after
  the tree was -395.5 ps (-92.8 ps with them, run
  20261221-klamath_uoc-islands).
* Repeaters and port buffers that land over a partition or in the band are
  moved into the free areas before each legalization, a repeater to the free
  point that is nearest to both its driver and its loads. Rows keep 3 um from
  a partition's sides.
* The partitions' clock pins hang on a tree of their own, a root buffer at
  the clock port, a hub where the spines cross the band and a leaf at each
  pin. Delay buffers in front of the leaves and at the root of the top's own
  tree aim each partition's registers at an intended skew after the top's
  mean arrival at SS (``PARTITION_CLOCK_SKEW``). ``u_fill`` gets 60 ps,
  because its inputs from the north and east ports missed setup by 12.9 ps
  at 40 ps; on the release 1.1 layout its snoop port keeps +23.6 ps in flat
  timing with it. Up to release 1.0 ``u_bank0`` and ``u_bank1`` got 20 ps,
  to give back the setup that ``u_fill``'s later clock takes from its kill
  and write ports into them; release 1.1 aims every bank at the top's
  registers, since its first top put the north banks at +3.0 and +7.4 ps
  with those ports still 119.6 ps or more in flat timing (run
  20261223-release-1.1-make-signoff, design review C35). On the release 1.1
  top the partitions land -7.3 to +7.5 ps from their aims at SS, and on the release 1.2 top -9.3
  to +1.7 ps (run 20261224-release-1.2-clock-balance). The trunk's long wires cross the
  partitions on M7, so a pin on the trunk is timed with M7's RC for the clock
  wires and the top's registers with M5's. Up to release 1.0 both were timed
  with M5's, which put the partitions' clocks 22 to 35 ps later than the
  extracted top did, and every target was moved 30 ps later by a constant
  taken from two builds; release 1.1 has no such constant. A partition's
  registers are taken at its pin's arrival plus the registers' mean latency,
  midway between early and late, that its view carries in its second line.
  The ECO stage measures each partition against the top's registers on the
  extracted top and, while the largest offset from the aims shrinks, swaps
  whole levels of the top's tree from LVT to RVT (a level only where every
  register of the top is clocked through it) and a partition's leaf and delay
  buffers either way (design review C36). The arrivals
  that flat timing measures are under Clock arrival.
* Each clock gate of the top is split into one per 25 um group of its
  registers, and the tree is built without obstruction awareness. The tree
  builder took the south spine for one obstruction and put the leaf buffers
  of ``u_return0``'s gate on the band's edge, up to 80 um from their
  registers (71.6 ps of clock slew at TT against 60 in run
  20261221-make-signoff, 23.5 ps on the release layout of run
  20261221-release).
* The west end's rows and the islands hold buffers and inverters only: logic
  that global placement puts there goes to the nearest other free area.
* A buffer that drives a net along one of the band's plain stretches is at
  least a BUFx6f, which takes the 63 um between islands on M2 with well under
  100 ps of slew.
* Over ``u_fill``, which blocks M1 to M6 from 0.247 um up, the top's
  signals have M7 alone. With micro-op pins 0.256 um long, the router
  stepped over to a pin on M6 inside ``u_fill`` wherever track assignment
  put its wire one track beside it (149 markers on 41 nets in a trial top of
  run 20261223-release-1.1-make-signoff). Each pin now runs on its track
  across ``u_fill``, and the release 1.1 top routed to 0 markers; 1,340 ports
  pass ``make check-floorplan-klamath_uoc``, none off its side, window or
  layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Window
     - Layers
   * - west
     - ``lookup0_*`` on M4, ``lookup1_*`` on M6
     - the band
     - M4, M6
   * - south
     - ``uop0_*``, ``uop1_*``
     - across ``u_fill``, 1 um inside its edges; each pin on its own track
       from the die's edge to 0.6 um above ``u_fill`` (45.42 um) since
       release 1.1
     - M7
   * - east
     - ``fill_data`` on M4, the rest of the fill port on M6
     - the strip, the 40 um nearest the band
     - M4, M6
   * - north
     - snoops, evictions, clocks, reset, test, AHB-Lite
     - the north spine
     - M5

Gaps and keep-out
~~~~~~~~~~~~~~~~~

The keep-out is a hard placement blockage with routing obstructions of the
same outline on M1 to M7, at x 366.150 to 390.150 um and y 288.120 to
312.120 um (24 x 24 um). ``u_bank1`` abuts its west side, so the top has no
route between them.

The gaps below are measured between the placed boxes of the partitions, the
keep-out and the die edge. A pair is listed where the two face each other over
a shared span that other boxes hide for less than half its length.

.. list-table:: Gaps in run 20261221-release, release layout (um)
   :header-rows: 1

   * - From
     - To
     - Gap
     - Shared span
     - Area
   * - ``u_bank2``
     - ``u_fill``
     - 1.422
     - 44.820
     - plain channel
   * - ``u_fill``
     - ``u_bank3``
     - 1.332
     - 44.820
     - plain channel
   * - ``u_bank0``
     - ``u_bank2``
     - 10.776
     - 150.930
     - band, west half
   * - ``u_bank1``
     - ``u_bank3``
     - 10.776
     - 126.930
     - band, east half
   * - ``u_bank0``
     - ``u_bank1``
     - 64.290
     - 150.660
     - north spine
   * - ``u_bank2``
     - ``u_bank3``
     - 88.290
     - 150.660
     - south spine
   * - ``u_fill``
     - ``u_bank1``
     - 116.616
     - 22.668
     - south spine above ``u_fill`` and the crossing
   * - ``u_bank1``
     - keep-out
     - 0.000
     - 23.976
     - abutted
   * - ``u_bank3``
     - keep-out
     - 137.460
     - 24.000
     - strip and band
   * - ``u_bank1``
     - east edge
     - 24.000
     - 150.660
     - strip
   * - ``u_bank0``, ``u_bank1``
     - north edge
     - 0.024
     - 150.930
     - track offset
   * - ``u_bank0``, ``u_bank2``
     - west edge
     - 0.000
     - 150.660
     - abutted
   * - ``u_bank2``, ``u_bank3``, ``u_fill``
     - south edge
     - 0.000
     - 150.930, 150.930, 85.536
     - abutted
   * - ``u_bank3``
     - east edge
     - 0.000
     - 150.660
     - abutted
   * - ``u_fill``
     - north edge
     - 267.300
     - 85.536
     - south and north spines

The plain channels are the band and the two beside ``u_fill``, all within the
specification's 12 um. The spines hold the top's own rows and are not plain
channels.

Lookup pipeline in the layout
-----------------------------

The workload run of the top-level testbench measures the latency from the edge
that samples a lookup at the ports to the edge at which the micro-op queue
samples the result. Sign-off's bench check ran it on the RTL, and its
gate-level simulation check also passed the workload run.

.. list-table:: Lookup to return latency, run 20261221-release, release layout (cycles)
   :header-rows: 1

   * - Bank
     - Mean
     - Minimum
     - Maximum
     - Specification's limit
   * - ``u_bank0``
     - 5
     - 5
     - 5
     - 5
   * - ``u_bank1``
     - 5
     - 5
     - 5
     - 5
   * - ``u_bank2``
     - 5
     - 5
     - 5
     - 5
   * - ``u_bank3``
     - 5
     - 5
     - 5
     - 5

The pipeline's registers were found in the final layouts as follows. The bank's
registers were read from its own layout and placed by each instance's origin
and orientation, so R, A and C have one row per bank.

* P is the lookup port registers of ``u_lookup`` (``valid0``, ``laddr0``,
  ``ppage0`` and those of window 1).
* R is the bank request (``r_valid``, ``r_set``, ``r_key``, ``r_ppage``).
* A is the address register inside each of the bank's six SRAMs, and the
  ``a_`` flops that carry the key, page and valid bits to the compare.
* C is the bank result (``res_``).
* X is every register that drives a return port, traced back through buffers.
  ``u_return0``'s conflict bit was merged into its ``uop_forced`` flop, which
  is therefore counted, while ``u_return1.uop_forced`` feeds only the event
  counters in the north spine and is not.

.. list-table:: Pipeline registers in top coordinates, run 20261221-release, release layout (um)
   :header-rows: 1

   * - Edge
     - Level
     - Registers
     - x
     - y
     - Centroid
   * - P
     - top
     - 178
     - 151.0 to 177.0
     - 148.5 to 168.5
     - 161.8, 156.6
   * - R
     - ``u_bank0``
     - 87
     - 94.1 to 113.4
     - 164.9 to 199.2
     - 105.6, 177.0
   * - R
     - ``u_bank1``
     - 87
     - 252.8 to 272.0
     - 164.9 to 199.2
     - 260.6, 177.0
   * - R
     - ``u_bank2``
     - 87
     - 94.1 to 113.4
     - 112.9 to 147.2
     - 105.6, 135.1
   * - R
     - ``u_bank3``
     - 87
     - 276.8 to 296.0
     - 112.9 to 147.2
     - 284.6, 135.1
   * - A
     - ``u_bank0``
     - 96 flops, 6 SRAMs
     - 57.7 to 113.8 (SRAMs 0 to 150.9)
     - 180.6 to 219.2 (SRAMs 170.8 to 311.8)
     - 84.6, 203.1
   * - A
     - ``u_bank1``
     - 96 flops, 6 SRAMs
     - 252.3 to 308.4 (SRAMs 215.2 to 366.2)
     - 180.6 to 219.2 (SRAMs 170.8 to 311.8)
     - 281.5, 203.1
   * - A
     - ``u_bank2``
     - 96 flops, 6 SRAMs
     - 57.7 to 113.8 (SRAMs 0 to 150.9)
     - 92.9 to 131.5 (SRAMs 0.3 to 141.3)
     - 84.6, 109.0
   * - A
     - ``u_bank3``
     - 96 flops, 6 SRAMs
     - 276.3 to 332.4 (SRAMs 239.2 to 390.2)
     - 92.9 to 131.5 (SRAMs 0.3 to 141.3)
     - 305.5, 109.0
   * - C
     - ``u_bank0``
     - 268
     - 86.0 to 115.6
     - 172.8 to 279.4
     - 107.7, 234.7
   * - C
     - ``u_bank1``
     - 268
     - 250.6 to 280.2
     - 172.8 to 279.4
     - 258.5, 234.7
   * - C
     - ``u_bank2``
     - 268
     - 86.0 to 115.6
     - 32.7 to 139.3
     - 107.7, 77.4
   * - C
     - ``u_bank3``
     - 268
     - 274.6 to 304.2
     - 32.7 to 139.3
     - 282.5, 77.4
   * - X
     - top
     - 536
     - 160.6 to 224.5
     - 100.7 to 278.4
     - 193.2, 117.6

The centroid of A is that of the flops. The distances between centroids, along
x plus along y, show where each cycle's wire goes.

.. list-table:: Centroid distances, run 20261221-release, release layout (um)
   :header-rows: 1

   * - Bank
     - P to R
     - R to A
     - A to C
     - C to X
   * - ``u_bank0``
     - 77
     - 47
     - 55
     - 203
   * - ``u_bank1``
     - 119
     - 47
     - 55
     - 182
   * - ``u_bank2``
     - 78
     - 47
     - 55
     - 126
   * - ``u_bank3``
     - 144
     - 47
     - 55
     - 129

* P stands at the crossing of the band and the spines, where the lookups
  arrive from the west. The R registers stand in the logic column next to
  the inner SRAM column, 38 to 57 um inside the port edge.
* C is spread over 107 um of the logic column, along the data SRAMs whose
  read data it selects.
* The longest distance of the lookup pipeline is C to X from the north
  banks, whose results cross the band into the south spine. The south banks'
  results travel 126 and 129 um.
* Two X registers stand in the north spine, at y 188 and 278 um: the
  conflict and hit bits of slot 1 (``u_return1.uop_conflict`` and
  ``uop_hit``). Their ports on the south edge are reached through repeaters,
  and sign-off's output setup at SS still has 80.9 ps or more.

Clock arrival
-------------

The clock balance check reads every level's netlist and sign-off's extraction
as one flat design in the functional mode and takes each register's arrival
midway between its early and late arrival. SRAMs and clock gates are left out.
At a boundary, skew is the capturing registers' mean less the launching
registers' mean. The fill port has no launching register on the die and counts
from the top registers' mean.

.. list-table:: Mean clock arrival at the registers, run 20261221-release, release layout (ps)
   :header-rows: 1

   * - Level
     - Registers
     - SS minimum
     - SS mean
     - SS maximum
     - TT mean
     - FF mean
   * - top
     - 1,046
     - 449.4
     - 478.8
     - 494.7
     - 353.8
     - 282.2
   * - ``u_bank0``
     - 4,009
     - 460.4
     - 481.6
     - 502.6
     - 377.2
     - 316.0
   * - ``u_bank1``
     - 4,009
     - 458.7
     - 479.9
     - 500.9
     - 375.6
     - 314.6
   * - ``u_bank2``
     - 4,009
     - 461.5
     - 482.8
     - 503.8
     - 381.9
     - 323.0
   * - ``u_bank3``
     - 4,009
     - 461.3
     - 482.5
     - 503.5
     - 381.6
     - 322.7
   * - ``u_fill``
     - 2,194
     - 525.1
     - 536.5
     - 551.7
     - 413.7
     - 340.8

.. list-table:: Skew at the port registers, run 20261221-release, release layout (ps)
   :header-rows: 1

   * - Boundary
     - Launching, capturing registers
     - SS skew
     - SS range over pairs
     - FF skew
     - FF range over pairs
   * - lookup into ``u_bank0``
     - 179, 87
     - -18.7
     - -31.9 to +27.0
     - +22.8
     - +13.1 to +50.8
   * - lookup into ``u_bank1``
     - 179, 87
     - -20.4
     - -33.6 to +25.3
     - +21.4
     - +11.7 to +49.4
   * - lookup into ``u_bank2``
     - 179, 87
     - -17.5
     - -30.8 to +28.1
     - +29.8
     - +20.1 to +57.8
   * - lookup into ``u_bank3``
     - 179, 87
     - -17.8
     - -31.0 to +27.8
     - +29.5
     - +19.8 to +57.5
   * - ``u_bank0`` to return
     - 268, 535
     - +3.0
     - -40.1 to +22.5
     - -28.7
     - -59.4 to -15.5
   * - ``u_bank1`` to return
     - 268, 535
     - +4.7
     - -38.4 to +24.2
     - -27.3
     - -58.0 to -14.1
   * - ``u_bank2`` to return
     - 268, 535
     - +1.9
     - -41.3 to +21.3
     - -35.7
     - -66.4 to -22.5
   * - ``u_bank3`` to return
     - 268, 535
     - +2.1
     - -41.0 to +21.6
     - -35.4
     - -66.1 to -22.2
   * - fill into ``u_fill``
     - 1,046, 775
     - +58.4
     - +31.7 to +95.4
     - +57.5
     - +41.7 to +85.5
   * - ``u_fill`` to ``u_bank0``
     - 419, 3,186
     - -58.2
     - -80.2 to -28.9
     - -25.3
     - -44.6 to -3.6
   * - ``u_fill`` to ``u_bank1``
     - 419, 3,186
     - -59.9
     - -81.9 to -30.6
     - -26.7
     - -46.0 to -5.0
   * - ``u_fill`` to ``u_bank2``
     - 419, 3,186
     - -57.1
     - -79.0 to -27.7
     - -18.3
     - -37.6 to +3.4
   * - ``u_fill`` to ``u_bank3``
     - 419, 3,186
     - -57.3
     - -79.3 to -28.0
     - -18.6
     - -38.0 to +3.0

* At SS the north banks' registers stand 2.8 and 1.1 ps after the top's and
  the south banks' 4.0 and 3.7 ps after them, against intended skews of
  20 ps and 0. The lookups into the banks lose 18 to 20 ps of setup, because
  the R registers sit that much earlier than the P registers. The bank
  results gain 2 to 5 ps.
* ``u_fill``'s registers stand 57.7 ps after the top's at SS, against the
  intended 60 ps. The fill port gains 58 ps of setup, and ``u_fill``'s
  outputs into the banks lose 57 to 60 ps.
* At FF the banks' registers come 32 to 41 ps after the top's, and
  ``u_fill``'s 59 ps after. Hold margin is then lost on the lookups into the
  banks (21 to 30 ps) and on the fill port (58 ps), and gained on the bank
  results and on ``u_fill``'s outputs. Only a few pairs from ``u_fill`` into
  the south banks lose hold, by up to 3.4 ps.
* TT lies between the two, with the banks 22 to 28 ps and ``u_fill`` 60 ps
  after the top's registers.

Power
-----

* Partitions: M1/M2 rails, M5 straps every 5.4 um and M6 straps every
  10.8 um, with the M6 straps as the only supply pins. The SRAMs' M4 supply
  bars are tied to the M5 straps above them.
* Top: M1/M2 rails, M5 straps every 10.8 um and M6 straps every 21.6 um in
  its own rows, tied up to M7 straps every 10.8 um, which run north to south
  over the whole die and land on the partitions' M6 pins. The M7 pairs start
  at x 4.288 um, so that each stands 4.5 um or more from the banks' port
  edges: one pair 2.0 um from the port edges of ``u_bank0`` and ``u_bank2``
  had most of the router's leftovers beside it. The top's M5 and M6 straps
  stop 3 um short of a partition's sides and 1 um short of its top and
  bottom. An M8/M9 mesh with pairs every 10.8 um carries the supply, with
  its pins on M9. At 21.6 um the top's share read 2.16% on VDD over
  ``u_bank3`` once the banks' power was counted.
* The regular M6 straps keep out of the band, whose M6 tracks carry the
  lookup and fill buses. One more M6 pair runs through the band's rows only
  (its west end, the spines' crossing and the strip's foot): the grid is built
  with the band's plain stretches obstructed on M6, and the obstructions are
  taken away afterwards. Another pair lies just above ``u_fill``. Without
  them the band's rows at the strip's foot and at the crossing dropped 7.3%
  and 4.3% on their rails and M5 straps alone (run
  20261221-klamath_uoc-ports).
* The band's pair runs past each island's end into the plain stretch as far
  as the next M7 strap, since the grid builder trims a strap back to the last
  strap that it connects to.
* The band's rows reach that pair only through M5 straps. The end islands and
  the repeater islands get an M5 pair halfway between the regular ones, and
  the crossing one at its east end (x 237.92 um). With the regular M5 pitch
  alone, the rows halfway between the strip's pairs, among the fill port's
  buffers, dropped 3.23% and those 10 um past the crossing's last pair 2.66%
  (run 20261221-klamath_uoc-band).
* The micro-op ports on the south edge keep 0.2 um clear of the M7 straps
  over ``u_fill``, which stop 0.6 to 1.0 um short of the edge on its supply
  pins. Ports beside or under them forced their wires off M7 into
  ``u_fill``, where the router left 560 violations (run
  20261220-klamath_uoc-final).
* The rows above ``u_fill``'s north-west corner, beside ``u_bank2``, hold
  the return's port buffers and are fed mostly through their M1 and M2 rails,
  because the partitions' halos stop the top's M5 and M6 straps short of the
  corner. An M5 pair halfway between the regular ones runs up the south
  spine's west side (x 158.6 um) for them. Without it their VDD drop was
  2.26% (x 154.2, y 47.3, second build of the top in run 20261221-release),
  over the top's 2.0% share. With it they read 1.10%, and the worst VDD point
  of the top is the centre of ``u_fill`` at 1.66%.

Utilization
-----------

The utilization script measures each level's placed and routed database.
Fillers and tap cells are left out of the cell area. The row figure is the
cell area over the rows that no macro or hard blockage covers, and the core
figure is the cells and macros over the core, which compares with the starting
utilization.

.. list-table:: Utilization, run 20261221-release, release layout
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - Cell area (um2)
     - Of free rows
     - Macro area (um2)
     - Of core
   * - ``uoc_bank``
     - placed
     - 14,273
     - 2,537.8
     - 20.2%
     - 9,336.6
     - 52.4%
   * - ``uoc_bank``
     - routed
     - 22,741
     - 3,318.4
     - 26.4%
     - 9,336.6
     - 55.9%
   * - ``uoc_fill``
     - placed
     - 8,392
     - 1,338.9
     - 46.7%
     - 702.2
     - 53.9%
   * - ``uoc_fill``
     - routed
     - 11,654
     - 1,641.8
     - 57.2%
     - 702.2
     - 61.9%
   * - ``klamath_uoc``
     - placed
     - 12,912
     - 1,836.2
     - 8.6%
     - 94,790.2
     - 79.3%
   * - ``klamath_uoc``
     - routed
     - 15,054
     - 2,095.1
     - 9.8%
     - 94,790.2
     - 79.6%

The top's macro area is the five partitions. The clock trees, hold buffers
and repair after placement add 31% to the bank's cell area and 23% to the fill
partition's. The bank's free rows are mostly the logic column between the SRAM
columns, which its cells fill to 26%. The build of ``uoc_fill`` in run
20261221-closure started at the clock tree, so its placed database is the one
of run 20261221-uoc_fill-port-compare that the build continued from.

Checks
------

``make check-floorplan-LEVEL`` holds the floorplan and placed databases and
the flow settings to these targets: starting utilization, the top's 5:4
outline within the die area of its limits, macro places and orientations,
channel widths, the keep-out, port sides, windows and layers, routing and
supply-pin layers, and the scan chains. With ``CHECK_STAGE=floorplan`` it
reads the floorplan database alone and leaves out the placed cells and the
chains, which are stitched after global placement. CI checks the top that
way, and the placed partitions in full.

``make report-floorplan`` writes the places of the pipeline edges, the gaps,
the keep-out, the bench latencies and the utilization of a build to
``build/checks/floorplan``. It reads sign-off's layouts where they exist and
the flow's otherwise, from the folders in ``CHECK_SIGNOFF`` and
``CHECK_FLOW``, and fails on a missing input. ``make check-clock-balance``
writes the clock arrival tables for SS, FF and TT to ``build/checks/clocks``.
