Klamath-UOC floorplan
=====================

The floorplan follows the data flow of the plan: lookups enter on the west and
cross the band to the spine, the four banks face the spine with their port
windows next to the band, the crossbar and return registers sit in the south
spine above ``u_fill``, and the fill bus comes in from the strip beside
``u_bank1``. Every outline below is derived from the synthesized netlist and
written by the flow's scripts, which find macros by master name and ports by
bus name.

Sizes
-----

A partition's outline keeps one side fixed by its SRAMs and takes the other
from its area: standard cells as synthesized, plus what the scan swap adds,
plus the macros, over the starting utilization. The bank's numbers are from the
first synthesis at its write-queue depth of 8, the fill partition's from its
synthesis with the held fill's compare on registers.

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
141.966 um; depth 8 came nearest the planned 19,000 cells.

The fill partition is smaller than planned (8,215 cells against 18,000), so it
is not as wide as the south spine. It stands flush with ``u_bank2`` and leaves
a 2.7 um plain channel to ``u_bank3``.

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
* The 9.7 um above the columns holds 36 rows of cells across the full width.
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
  north banks stand 0.024 um below the die's edge. The band is 10.776 um, the
  only long plain channel, within the specification's 12 um.
* A partition's die has one spare row height above and below its core, so
  that the edge rails get their vias.
* ``u_fill`` stands in the middle of the south spine, with channels of
  1.422 um to ``u_bank2`` and 1.332 um to ``u_bank3``, obstructed on M1 to M6.
  No partitions abut, and the floorplan check fails on a gap under 1.0 um.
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
  tree put every level's registers at the same mean arrival at SS, with no
  intended skew. A partition's registers are taken at its pin's arrival plus
  the mean register latency that its view carries in its first line. The ECO
  stage measures each partition against the top's registers on the extracted
  top and swaps the flavor of its leaf and delay buffers where it is more
  than 10 ps off.
* Each clock gate of the top is split into one per 25 um group of its
  registers, and the tree is built without obstruction awareness. The tree
  builder took the south spine for one obstruction and put the leaf buffers
  of ``u_return0``'s gate on the band's edge, up to 80 um from their
  registers (71.6 ps of clock slew at TT against 60).
* The west end's rows and the islands hold buffers and inverters only: logic
  that global placement puts there goes to the nearest other free area.
* A buffer that drives a net along one of the band's plain stretches is at
  least a BUFx6f, which takes the 63 um between islands on M2 with well under
  100 ps of slew.
* The keep-out covers the 24 x 24 um at the northeast corner, with a placement
  blockage and routing obstructions on M1 to M7.
* The north spine is 64.3 um wide and the south spine 88.3 um. The strip east
  of ``u_bank1`` is 24 um wide.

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
     - the south spine, across ``u_fill``
     - M7
   * - east
     - ``fill_data`` on M4, the rest of the fill port on M6
     - the strip, the 40 um nearest the band
     - M4, M6
   * - north
     - snoops, evictions, clocks, reset, test, AHB-Lite
     - the north spine
     - M5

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
  bottom. An M8/M9 mesh every
  21.6 um carries the supply, with its pins on M9.
* The regular M6 straps keep out of the band, whose M6 tracks carry the
  lookup and fill buses. One more M6 pair runs through the band's rows only
  (its west end, the spines' crossing and the strip's foot): the grid is built
  with the band's plain stretches obstructed on M6, and the obstructions are
  taken away afterwards. Another pair lies just above ``u_fill``. Without
  them the band's rows at the strip's foot and at the crossing dropped 7.3%
  and 4.3% on their rails and M5 straps alone.
* The band's pair runs past each island's end into the plain stretch as far
  as the next M7 strap, since the grid builder trims a strap back to the last
  strap that it connects to.
* The band's rows reach that pair only through M5 straps. The end islands and
  the repeater islands get an M5 pair halfway between the regular ones, and
  the crossing one at its east end (x 237.92 um). With the regular M5 pitch alone, the rows halfway between
  the strip's pairs, among the fill port's buffers, dropped 3.23% and those
  10 um past the crossing's last pair 2.66%.
* The micro-op ports on the south edge keep 0.2 um clear of the M7 straps
  over ``u_fill``, which stop 0.6 to 1.0 um short of the edge on its supply
  pins. Ports beside or under them forced their wires off M7 into
  ``u_fill``, where the router left 560 violations.

At placement
------------

Setup at SS with ideal clocks, after the flow's placement, setup repair and
detailed placement. Congestion is a trial global route of the placed cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops, all scan
     - Utilization
     - Worst setup slack (ps)
     - Total negative slack (ps)
     - Global-route overflow
   * - ``uoc_bank``
     - 14,687
     - 4,009
     - 52.6%
     - -24.0
     - -1,084
     - none, 22.7% of the resources used
   * - ``uoc_fill``
     - 8,838
     - 2,148
     - 55.1%
     - +3.2
     - 0
     - none, 23.3% used
   * - ``klamath_uoc``
     - 12,414
     - 1,104, 1,099 scan
     - 79.0%, partitions included
     - -43.1
     - -453
     - overflow; the trial route was still in its extra iterations

The bank's worst path runs from ``kill_paddr`` through the compare with the
queue head to the valid bits that W2 would set, so it is bound by the kill
budget of 500 ps. The top's worst paths run from the fill pins on the east
edge to ``u_fill`` at the south end of the spine: each is one buffer and
about 330 um of wire, with 670 ps of slew at the partition pin, because the
partition views carry no slew limit and repair leaves these nets alone. They
need repeaters planned in the band.

Checks
------

``make check-floorplan-LEVEL`` holds the floorplan and placed databases and
the flow settings to these targets: starting utilization, macro places and
orientations, channel widths, the keep-out, port sides, windows and layers,
routing and supply-pin layers, and the scan chains.
