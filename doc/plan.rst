Klamath-UOC plan
================

Klamath-UOC is the micro-op cache of one core of our x86-class server chip.
It holds 4,096 decoded 64-bit micro-ops in four banks of 64 sets by four ways,
looks up two 32-byte fetch windows in every cycle of the 800 MHz core clock and
returns up to eight micro-ops a cycle to the micro-op queue. A
fill-and-coherence partition writes the lines that the decoders produce and
removes the lines that self-modifying code, instruction-cache evictions and
page remaps make stale. We build it on ASAP7 and close it at SS, 0.63 V,
100 C, with hold also checked at FF.

The ports, cycle rules and registers are those of the interface specification
(Klamath-UOC interface), which rules wherever this note differs from it.

Design
------

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
   * - top
     - ``klamath_uoc``
     - 1
     - 14,000
     - none
   * - bank partition
     - ``uoc_bank``
     - ``u_bank0`` to ``u_bank3``
     - 19,000 each
     - 6 x ``fakeram7_64x256``
   * - fill partition
     - ``uoc_fill``
     - ``u_fill``
     - 18,000
     - 2 x ``fakeram7_256x32``

That makes about 108,000 cells and 26 SRAM macros. Each partition is hardened
once and placed as a macro at the top. The four banks are one layout in four
orientations, and a bank does not know its own number. Each level has its own
sign-off configuration, which includes the specification's locked limits for
that level.

Address mapping
~~~~~~~~~~~~~~~

A window address is ``laddr[47:5]``. The entry offset ``laddr[4:0]`` is the
byte at which the first cached micro-op starts, so one window can be cached
from several entry points.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - entry offset
     - ``laddr[4:0]``
     - part of the tag
   * - bank
     - ``laddr[6:5]``
     - window half is bit 5, line half is bit 6
   * - set
     - ``laddr[12:7]``
     - 64 sets, ``laddr[12]`` is the alias bit
   * - linear tag
     - ``laddr[47:13]``
     - compared with the entry offset
   * - physical line
     - ``{ppage, laddr[11:6]}``
     - ``paddr[51:6]``, 46 bits, used by kills
   * - instruction-cache index
     - ``icidx[8:0]``
     - supplied with every fill, snoop and eviction

Bits 11:0 are the page offset, so they are equal in the linear and physical
address. The two windows of one 64-byte instruction-cache line sit in banks
``{laddr[6], 0}`` and ``{laddr[6], 1}``. Bit 12 lies above the page offset,
so each window can be in one of two sets (alias 0 or 1). The decoders never
put an instruction that crosses the 64-byte line into a way, which makes every
way belong to exactly one instruction-cache line and one page.

A window whose micro-ops do not fit in one way continues in another way tagged
with the next entry offset. Each way stores that offset (6 bits, 32 at the end
of the window) and returns it, so the front end can follow the window.

Lookup pipeline
~~~~~~~~~~~~~~~

Latency counts from the edge that samples a lookup at the input ports to the
edge at which the micro-op queue samples the result. It is exactly 5 cycles
from every bank.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Work in the cycle before the edge
   * - 1
     - P, lookup port registers
     - top
     - 450 ps of input delay, wire from the west pins
   * - 2
     - R, bank request
     - bank
     - bank select, conflict check, route to the bank
   * - 3
     - A, SRAM address (inside the macro)
     - bank
     - R to the six SRAMs, valid bits of the set read from flops
   * - 4
     - C, bank result
     - bank
     - SRAM read, tag and crosscheck compare on four ways, way select
   * - 5
     - X, return registers
     - top
     - crossbar into the two slots
   * - 6
     - micro-op queue
     - outside
     - 500 ps of output delay after X

Both windows are looked up in every cycle and lookups are never stalled. When
both map to one bank, window 0 is served and window 1 returns a miss with
``uop1_conflict`` set. A hit needs a valid way whose linear tag, entry offset
and crosscheck page all match. A way that matches in tag and offset but holds
another page is a miss, and its valid bit is cleared at edge 4. This is how a
page remap reaches the cache.

The SRAM cycle (edge 3 to 4) carries the read, both compares and the way
select, so it is the critical edge of the bank. Our allowance for it is below.
It rests on the SRAM's typical-only view and is an estimate until the bank is
placed.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1,250
   * - setup uncertainty
     - -40
   * - SRAM clock to output (218 ps typical view, 10% derate)
     - -240
   * - wire from the SRAM pins into the logic column
     - -30
   * - tag and crosscheck compare, 40 + 40 bits per way
     - -200
   * - hit and way select over 268 bits, select fanout buffered
     - -180
   * - setup of C
     - -30
   * - left for 5% OCV and clock skew
     - 530

Bank (``uoc_bank``)
~~~~~~~~~~~~~~~~~~~

* Six 64x256 SRAMs: four data ways (a row is four 64-bit micro-ops), tag (a
  row is four 64-bit entries of linear tag, entry offset, count and next
  offset) and crosscheck (a row is four 40-bit physical pages).
* The 256 valid bits are flops, so an invalidate of any set takes one cycle.
  A clear wins over a set in the same cycle.
* The write queue holds ``WQ_DEPTH`` entries (planned 4, accepted 2 to 8).
  An entry holds set, way, tag entry, physical page and the 256-bit line.
  ``wr_ready`` is low while the queue is full. The depth moves the bank's
  area more than anything else.
* The SRAMs have no write mask, so a write takes two SRAM cycles. W1 writes
  the data row, reads the tag and crosscheck rows into a merge register and
  clears the way's valid bit. W2 writes the merged rows at the next free
  edge, sets the valid bit and clears any other valid way of the set with the
  same tag and entry offset. Only one write per bank sits between W1 and W2.
  Under sequential streaming a bank is free every second edge, which gives
  one write per bank every four cycles.
* SRAM priority is lookup, W2, W1, page walk. A write or walk step that has
  waited 16 cycles takes the next edge, and the lookup of that edge returns a
  forced miss with ``conflict`` set, so the front end looks up again instead
  of decoding and refilling the window.
* A kill carries a physical line, or a page when ``kill_page`` is set. Every
  queued entry that matches, including the one between W1 and W2, is dropped
  at the end of the cycle in which the kill arrives.
* An invalidate names ``paddr[11:7]`` and an alias-by-way mask and clears
  those valid bits. A page walk reads the 64 crosscheck rows in free SRAM
  cycles, clears every way whose page matches and then raises ``walk_done``.
* A flush clears every valid bit and drops every queued write, including the
  one between W1 and W2, in one cycle.

Fill partition (``uoc_fill``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coherence scheme is the invalidate path of a snooping protocol, as in
Section 2 of "A Cache Coherency Protocol for Multiprocessor Chip" (Proceedings
of the 7th IEEE International Conference on Wafer Scale Integration, 1995). A
write by another agent sends every copy of the line to Invalid. The micro-op
cache holds only read-only copies, so the paper's ownership states, update
protocol, write-back and synchronization scheme do not apply.

* F1 is the fill port register (``fill_valid``/``fill_ready``). F2 picks the
  way, round-robin for each bank and set, and reads the inclusion entry. F3
  writes the entry with the new way bit and hands the line to the bank's
  write port. The entry is written before, or in the same cycle as, the line
  enters the bank queue.
* The inclusion SRAMs have one port. When F2 needs the entry that F3 is
  writing, F3's value is forwarded and no read is made. When two accesses (F2
  read, F3 write, snoop or eviction read and clear) need one SRAM on one edge,
  the fill path holds for a cycle.
* The inclusion array has one 32-bit entry per instruction-cache line
  (``icidx[8:0]``, 512 lines in two 256x32 SRAMs). Bits 15:0 hold one bit per
  window half, alias and way. An entry may name more ways than hold its line,
  which costs only extra invalidates, so reset does not clear the array.
* Snoops and evictions are taken one at a time, the snoop first when both are
  presented. The cycle after a snoop is accepted, a kill of its line goes to
  the two banks of the line's half, to F1 to F3 and to a fill held on the fill
  port. The other two banks cannot hold the line, so every queued write of it
  in the four banks is cancelled in that cycle. A held fill that was killed is accepted later and dropped. An eviction
  sends the same kill in its first cycle without a snoop kill. The entry is
  then read, invalidates go to the two banks that it names, and the entry is
  cleared.
* From acceptance of a snoop or eviction at ``icidx`` I until entry I is
  cleared, a fill with ``icidx`` I is held before F2. Together with the
  fill-interface rule below, this keeps a late eviction from clearing the bit
  of a new line at the same index.
* A page invalidate is a snoop with ``snoop_page`` set. The cycle after it is
  accepted, a page kill goes to all four banks and the fill path, and each
  bank then walks its crosscheck array. ``snoop_ready`` stays low until every
  bank reports ``walk_done``.
* A flush-all from the control register kills every queued write, every fill
  in F1 to F3 and a held fill, and clears every valid bit, in one cycle.
* Every ready output comes from a register, so no path runs from an input
  port to an output port.

The decoders keep three rules of the fill interface: a way never holds an
instruction that crosses its window's 64-byte line, no fill of a line is
presented after its snoop or eviction is presented until that is accepted
(for a page invalidate, no fill of the page), and no fill with an ``icidx`` is
presented while an eviction at that ``icidx`` is presented and not accepted.

Top (``klamath_uoc``)
~~~~~~~~~~~~~~~~~~~~~

* P registers with bank steering and the conflict check.
* The crossbar, which picks two of the four bank results into the two slots,
  and the X registers.
* The AHB-Lite slave in the ``hclk`` domain, and the control and status
  registers with the event counters in the ``clk`` domain.
* Each register access crosses between the domains by a four-phase
  request/acknowledge handshake through two-flop synchronizers
  (``uoc_sync``). The ``hclk`` side raises a request only after it sees the
  synchronized acknowledge low, and the acknowledge synchronizer is not reset
  by ``ahb_hresetn``. After an AHB-Lite reset alone, the first access
  therefore cannot complete on the acknowledge of the access before it.
* An access while the ``clk`` domain is in reset, or still leaving it,
  completes with an ERROR response.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
     - Relation
   * - ``clk``
     - 1.25 ns (800 MHz)
     - every level
     - core clock
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - the top's AHB-Lite slave
     - asynchronous to ``clk``

Setup uncertainty is 40 ps and hold uncertainty 10 ps in every mode. Every
crossing between the clocks goes through a synchronizer wrapper, and its
paths are bounded by a maximum delay of one ``clk`` period (1.25 ns).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk``
     - asynchronous, active low
     - two-flop reset synchronizer, then a pipelined tree of fixed depth
   * - ``ahb_hresetn``
     - ``hclk``
     - synchronous, active low
     - synchronous to ``hclk`` by AHB-Lite, used without a synchronizer

Flops use their reset synchronously, because the ASAP7 scan flops (SDFH) have
no asynchronous reset. Only the reset synchronizer has asynchronous flops.
The cycle from which lookups are served after ``rst_n``, the readies during
reset and the behaviour of a reset of one domain alone are given in the
interface specification. ``ahb_hresetn`` is timed as an AHB-Lite input.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``hclk`` 2.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns (100 MHz)

SRAMs, clock gates (``ICGx1`` with SE on ``scan_en``), synchronizers and the
reset synchronizer sit behind wrapper modules (``uoc_sram_64x256``,
``uoc_sram_256x32``, ``uoc_clock_gate``, ``uoc_sync``, ``uoc_reset_sync``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Words x bits
     - Size (um)
     - Area (um2)
     - Count
     - Use
   * - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - 1,556.1
     - 24, six per bank
     - data ways 0 to 3, tag, crosscheck
   * - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.0
     - 351.1
     - 2
     - inclusion array

Both are single-port with no write mask. Their signal pins are on M4 along the
long west edge, their supply pins are M4 stripes across the macro, and their
blockage covers M1 to M4. The Liberty
views are typical only (0.7 V, 25 C), with 218 ps from clock to output and
50 ps setup, and sign-off derates a typical-only view by 10%. Every SRAM
timing figure in this note is therefore an estimate. For drop analysis we take
2.5 mW per 64x256 and 1 mW per 256x32, which are also estimates of the same
model.

Floorplan
---------

Cell area
~~~~~~~~~

We size the partitions from an average ASAP7 cell until synthesis gives real
areas. The kit's rows are 0.270 um high on a 0.054 um site. A typical
combinational cell is about 6 sites wide (0.324 um, between ``NAND2xp5`` at
0.216 um and ``AO22x1`` at 0.486 um), and the scan flop ``SDFHx1`` is 25
sites (1.350 um). A bank has about 2,600 flops (256 valid bits, four queue
entries of 354 bits, the 416-bit merge register and the R and C registers),
which is about 14% of its cells.

* Average width: 0.14 x 1.350 + 0.86 x 0.324 = 0.468 um. We round it up to
  0.50 um for clock gates, hold buffers and upsizing.
* Average area: 0.50 x 0.270 = 0.135 um2 per cell.

These figures are replaced by the synthesized areas when those land.

Utilization here is the placed area of cells and macros over the partition's
core, as OpenROAD reports it. The partitions have no core ring, so their core
is their outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Bank
     - Fill partition
     - Top
   * - cells
     - 19,000
     - 18,000
     - 14,000
   * - cell area (um2)
     - 2,565
     - 2,430
     - 1,890
   * - macro area (um2)
     - 9,336.6
     - 702.2
     - none
   * - starting utilization
     - 52%
     - 54%
     - not set
   * - outline area needed (um2)
     - 22,888
     - 5,800
     -
   * - outline (um)
     - 153 x 150
     - 84 x 69
     -
   * - utilization at that outline
     - 51.9%
     - 54.0%
     -

Bank outline
~~~~~~~~~~~~

The SRAMs stand in two columns of three, with their pins facing a logic
column between them. The inner column is next to the port edge, and the
outer column is at the far edge, turned (MY) so that its pins face the logic.

* Height: three SRAMs of 46.8 um and four gaps of 2.4 um (top, bottom and
  between macros) give 150.0 um.
* Width: 22,888 um2 over 150 um is 152.6 um, which we round to 153 um.
* Logic column: 153 - 2 x 33.25 - 4 x 2.4 = 76.9 um wide. The cells fill
  about 22% of it, which leaves room for the port routes and the buffering of
  the 268-bit way select.

The bank has 784 signal ports. They lie on the edge toward the spine, over the
80 um nearest the band, and cross the inner SRAM column on M6 (horizontal,
0.064 um pitch). That edge holds 1,250 M6 tracks. The partition's M6 straps
(a 0.288 um pair every 4.32 um) take about 17% of them, so the ports use 75%
of the rest.

Fill outline
~~~~~~~~~~~~

``u_fill`` is as wide as the south spine (84 um), so 5,800 um2 gives 69 um of
height. Its two SRAMs stand at its west and east ends with their pins facing
the logic between them. Its pins face north, toward the top's logic. It has
about 935 signal ports, which fit on the 84 um north edge on M5 (1,750
tracks) at about 65% of what the M5 straps leave.

Die and spine
~~~~~~~~~~~~~

* Height: two banks and the band, 150 + 12 + 150 = 312 um.
* Width: 5:4 with the long side east-west gives 312 x 1.25 = 390 um. The die
  is 390 x 312 um (121,680 um2).
* South spine: 390 - 2 x 153 = 84 um between ``u_bank2`` and ``u_bank3``.
* North spine: the 24 x 24 um keep-out at the northeast corner pushes
  ``u_bank1`` 24 um west, which leaves 60 um between ``u_bank0`` and
  ``u_bank1``.
* The strip east of ``u_bank1``, below the keep-out, is 24 x 126 um.

Every outline is snapped to the site grid in the flow, which moves an edge by
less than 0.3 um.

.. code-block:: text

        north: snoop, eviction, AHB-Lite, clock, reset, test
      0               153      213                   366   390
      +----------------+--------+---------------------+-----+ 312
      |                |        |                     | KO  |
      |  u_bank0 (MX)  | north  |   u_bank1 (R180)    +-----+ 288
      |                | spine  |                     |strip|
      |          ports>|        |<ports               |fill |
      +----------------+--------+---------------------+-----+ 162
  west|                       band                          |
      +----------------+-----------+------------------------+ 150
      |          ports>|  south    |<ports                  |
      |  u_bank2 (R0)  |  spine    |    u_bank3 (MY)        |
      |                +-----------+                        | 69
      |                |  u_fill   |                        |
      +----------------+-----------+------------------------+ 0
      0               153         237                      390
        south: micro-op return

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Size (um)
     - Orientation
     - Ports
   * - ``u_bank0``
     - 0, 162
     - 153 x 150
     - MX
     - east edge, y 162 to 242
   * - ``u_bank1``
     - 213, 162
     - 153 x 150
     - R180
     - west edge, y 162 to 242
   * - ``u_bank2``
     - 0, 0
     - 153 x 150
     - R0
     - east edge, y 70 to 150
   * - ``u_bank3``
     - 237, 0
     - 153 x 150
     - MY
     - west edge, y 70 to 150
   * - ``u_fill``
     - 153, 0
     - 84 x 69
     - R0
     - north edge
   * - keep-out
     - 366, 288
     - 24 x 24
     -
     - M1 to M7 blocked

.. list-table::
   :header-rows: 1

   * - Top area
     - Extent (um)
     - Holds
   * - north spine
     - x 153 to 213, y 162 to 312
     - P registers, steering, AHB-Lite slave, registers and counters, north
       pins
   * - south spine
     - x 153 to 237, y 69 to 150
     - crossbar, X registers, return port buffers
   * - band
     - y 150 to 162, full width
     - lookups from the west, fill bus from the strip, port buffers
   * - strip
     - x 366 to 390, y 162 to 288
     - fill pins and their buffers

``u_fill`` sits at the south end of the south spine because the north spine
cannot hold it next to the north banks' ports. Its west and east edges abut
the lower 69 um of ``u_bank2`` and ``u_bank3``, where the banks have no ports.
The return's port buffers stand in the south spine just above ``u_fill`` and
drive the south pins on M7 across it. A buffer strip below ``u_fill`` would
have pushed its top edge into the south banks' port window, which starts at
70 um.

The top's cells (1,890 um2) fill about 8% of the top's own 23,500 um2, so the
top is limited by wiring, not by area.

Channels
~~~~~~~~

The band is the only plain channel, 12 um wide, which meets the
specification's limit of 12 um. The spines and the strip hold the top's logic
and are not plain channels. ``u_fill`` abuts the south banks with no channel.

The band carries the lookups west of the spine and the fill bus east of it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks in 12 um
   * - M2
     - 0.036
     - 333, about 290 clear of the rails
   * - M4
     - 0.048
     - 250
   * - M6
     - 0.064
     - 187

The 178 lookups use 41% of the M4 and M6 tracks. The 364 wires of the fill bus
use 83% of them, or 50% with M2, over the 129 um from the strip to the spine.
This is the tightest channel of the die, so the band's rows get no M6 straps
and are fed by their rails and M5 straps tied up to M7. The top's global route
judges it.

Pins
~~~~

Counted from the port tables of the interface specification.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Where
   * - west
     - lookups, 2 x 89
     - 178
     - M4, M6
     - the band's 12 um
   * - south
     - micro-op return, 2 x 268
     - 536
     - M7
     - the south spine's 84 um, across ``u_fill``
   * - east
     - fill
     - 364
     - M4, M6
     - the strip, the 40 um nearest the band
   * - north
     - snoop 58, eviction 57, AHB-Lite 95, clock, reset and test 52
     - 262
     - M5, M7
     - the north spine's 60 um

That is 1,340 pins in all. Snoops and evictions run down the spine to
``u_fill``, about 245 um, with repeaters in the top's rows.

Routing layers
~~~~~~~~~~~~~~

* Partitions route signals on M1 to M6 and bring their supply pins out on M6.
* The top routes signals up to M7, and only M7 crosses a partition.
* M8 and M9 carry the top's power.
* The keep-out blocks M1 to M7.

Power
-----

Each partition has M1/M2 rails and M5/M6 straps, with its supply pins on M6.
The SRAMs' M4 supply pins are strapped to M5 over the macros. The top has an
M8/M9 mesh with its supply pins on M9, and M7 straps that land on the
partitions' M6 pins. The top's own rows (spines, band and strip) get M1/M2
rails and M5/M6 straps tied up to M7, except the band, which has no M6
straps.

The specification allows 3% of static drop per rail. Because the drops of
the levels add, we share it out as below. The check runs at the typical
corner (0.7 V).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - SRAM load (estimate)
   * - each ``uoc_bank``
     - 1.0%
     - 7 mV
     - 15 mW (21 mA)
   * - ``uoc_fill``
     - 1.0%
     - 7 mV
     - 2 mW (3 mA)
   * - ``klamath_uoc``
     - 2.0%
     - 14 mV
     - 62 mW of all levels (89 mA)

The logic's share comes from the workload's activity on the final netlist,
and sign-off adds it to the SRAM loads.

Timing budgets at the top
-------------------------

The budgets are the specification's. They count from the mean clock arrival
at the port registers, with a ``BUFx2`` driver and a 10 fF load on every
port, and minimum delays of 0. Each interface's ready output is held to the
same budget as its inputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Clock
   * - lookups
     - ``lookup*``
     - 450 ps
     -
     - ``clk``
   * - fill
     - ``fill_*``
     - 625 ps
     - 625 ps
     - ``clk``
   * - snoop, eviction
     - ``snoop_*``, ``evict_*``
     - 675 ps
     - 675 ps
     - ``clk``
   * - micro-op return
     - ``uop*``
     - 
     - 500 ps
     - ``clk``
   * - AHB-Lite
     - ``ahb_*``
     - 1,000 ps
     - 1,000 ps
     - ``hclk``
   * - scan
     - ``scan_*``
     - 20% of the period
     - 20% of the period
     - ``clk``

In ``shift`` every port gets 20% of the 10 ns period. A snoop's kill must
reach the queues of its banks in the cycle after acceptance, which makes the
path from the kill register in ``u_fill`` to the north banks' queues (about
200 um) the longest one-cycle path between partitions. The partition budgets
follow from these numbers and the placed distances, and are derived in the
partition budgets note (Klamath-UOC partition budgets).

Test
----

Full scan uses SDFH flops in 24 chains, four in each bank, four in ``u_fill``
and four at the top, on ``scan_in[23:0]`` and ``scan_out[23:0]``. The chains
are stitched after placement.

* A bank chain holds about 650 flops and a fill chain about 400 (estimates).
* The ``hclk`` flops form one of the top's four chains, so no chain crosses
  between clocks and no lockup latch is needed.
* ``scan_en`` holds every SRAM chip enable off and forces every clock gate
  open.
* ``test_mode`` bypasses the reset synchronizer, so that ``rst_n`` drives the
  reset tree straight from the pin.
* A shift simulation of the final netlist passes a pattern through every
  chain.

Verification
------------

* The interface specification and a reference model come before the RTL.
  The model gives the outcome of each lookup from the order of fills, kills,
  invalidates and flushes, and names the cases where the interface leaves the
  order free.
* The coherence protocol is model-checked in Murphi (rumur) before the fill
  partition's RTL. One model covers the messages between decoders, fill
  partition and banks, where a message that a state does not expect is an
  error. The other covers the fill, kill, write-queue and inclusion pipeline
  cycle by cycle, with all its tables and only the stalls and bypasses stated
  here. Both check ownership, data, order and deadlock at the smallest size at
  which requests collide. ``make model`` runs them outside CI. A model that
  runs past five minutes is cut down, and this note then says what it leaves
  out.
  Each counterexample becomes a testbench case.
* The self-checking top-level testbench is written from the specification by
  an engineer other than the RTL's author. It has at most twelve runs, all
  under 40 s together. Its workload run streams windows with concurrent fills
  and prints ``FIGURE uops_per_cycle`` and ``FIGURE latency_bank0`` to
  ``latency_bank3``, and its activity gives the power. Each reset is tested
  alone in mid-traffic, with an access in the first cycle after it ends.
* Sign-off runs the testbench on the RTL, the synthesized netlist and the
  final netlist, draws mutants, and measures line and branch coverage.
* Our own scripts cover the rest: the scan shift simulation, a four-state
  simulation in Icarus in which no control output is unknown after reset,
  flat timing across the levels with extracted parasitics, the SLVT share of
  at most 25% of cells, and a CI check of the placed design against this
  floorplan (utilization, keep-out, pin sides, macro orientation, chains,
  routing layers).
* Each finding of the design review names the test or run that covers it.
