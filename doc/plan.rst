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
     - Cells, estimate
     - Cells at synthesis
     - Cells placed
     - Macros
   * - top
     - ``klamath_uoc``
     - 1
     - 14,000
     - 5,276
     - 12,414
     - none
   * - bank partition
     - ``uoc_bank``
     - ``u_bank0`` to ``u_bank3``
     - 19,000 each
     - 13,117 each
     - 14,687 each
     - 6 x ``fakeram7_64x256``
   * - fill partition
     - ``uoc_fill``
     - ``u_fill``
     - 18,000
     - 8,258
     - 8,838
     - 2 x ``fakeram7_256x32``

The synthesis counts are Yosys's and include the SRAMs and, at the top, the
five partition instances. The placed counts add the buffers and resizing of
placement. The estimates were high. The placed design has 80,000 cells and
26 SRAM macros, against the 108,000 cells that we planned. Each partition is
hardened once and placed as a macro at the top. The four banks are one layout
in four orientations, and a bank does not know its own number. Each level has
its own sign-off configuration, which includes the specification's locked
limits for that level.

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
It rests on the SRAM's typical-only view and is an estimate. At placement
the bank's worst path is the kill, not this cycle.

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
  area more than anything else, about 630 cells an entry. We set it to 8,
  because the first synthesis gave 10,584 bank cells at depth 4 and 13,117
  at depth 8, which is the nearest to the planned 19,000 (run
  20261220-bank-depth).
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
* A snoop and an eviction can be accepted at the same edge. The cycle after
  a snoop is accepted, a kill of its line goes to the two banks of the line's
  half, to F1 to F3 and to a fill that has waited on the fill port since the
  start of that cycle. The other two banks cannot hold the line, so every
  queued write of it in the four banks is cancelled in that cycle. A held
  fill that was killed is accepted later and dropped. A fill of the line that
  the decoders first present in the kill cycle is a fresh decode and is
  kept. An eviction sends the same kill in its first cycle without a
  snoop kill, so after a snoop and an eviction of one edge it follows the
  snoop's by a cycle. The entry is then read, invalidates go to the two banks
  that it names, and the entry is cleared.
* No write is offered to a bank in a cycle in which a kill or a flush is
  sent, so a write never enters a queue at the edge of either.
* From acceptance of a snoop or eviction at ``icidx`` I until entry I is
  cleared, a fill with ``icidx`` I is held before F2. Together with the
  replacement rule of the fill interface, this keeps a late eviction from
  clearing the bit of a new line at the same index.
* A page invalidate is a snoop with ``snoop_page`` set. The cycle after it is
  accepted, a page kill goes to all four banks and the fill path, and each
  bank then walks its crosscheck array. ``snoop_ready`` stays low until every
  bank reports ``walk_done``.
* A flush-all from the control register kills every queued write, every fill
  in F1 to F3 and a held fill, and clears every valid bit, in one cycle.
* Every ready output comes from a register, so no path runs from an input
  port to an output port.

The decoders and the instruction cache keep the rules of the interface
specification's section "Rules of the fill and coherence interface". The
coherence models found a stale hit or a lost inclusion bit for each rule that
was left out (see Verification).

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
* The address, write flag and write data that cross to the ``clk`` side are
  loaded from the address and data phases only as the request rises. A
  request cut short by ``ahb_hresetn`` can still be served after the reset,
  and the next request waits out the settle window (seven ``hclk`` cycles)
  and the acknowledge, so the copies never change while the ``clk`` side can
  act on a request.
* Around a reset of the ``clk`` domain an access completes with an ERROR
  response, in the window that the interface specification gives.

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

Each partition is sized from its synthesized netlist. Its standard-cell area
is what Yosys reports at the flow's first synthesis, plus what the swap to
scan flops adds. The macros are added at their LEF size, and the sum is divided
by the starting utilization. One side of the outline is fixed by the SRAMs and
the rows beside them, and the other follows from the area. Before synthesis
we used an average ASAP7 cell of 0.135 um2 and the cell estimates of the
levels, which gave a bank of 153 x 150 um and a fill partition of 84 x 69 um.
The estimates were high, so both partitions came out smaller.

Utilization here is the placed area of cells and macros over the partition's
core, as OpenROAD reports it. The partitions have no core ring, so their core
is their outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Bank
     - Fill partition
   * - cells at synthesis
     - 13,117
     - 8,258
   * - cell area with scan (um2)
     - 2,438.6
     - 1,311.0
   * - macro area (um2)
     - 9,336.6
     - 702.2
   * - starting utilization
     - 52%
     - 54%
   * - outline area needed (um2)
     - 22,645
     - 3,728
   * - fixed side (um)
     - height 150.12
     - height 44.28
   * - other side (um)
     - 150.84, snapped to 150.876
     - 84.19, snapped to 84.240
   * - utilization after placement
     - 52.6%
     - 55.1%

Every outline is snapped to the site grid (0.054 um) and the row height
(0.270 um). Placement adds buffers and upsizes cells, which took the
utilization slightly above the starting figure.

Bank outline
~~~~~~~~~~~~

The SRAMs stand in two columns of three, stacked from the south edge, with
their pins facing a logic column between them. The column next to the port
edge is R0, and the one at the far edge is turned (MY) so that its pins face
the logic.

* Height: three SRAMs of 46.8 um (140.4 um) and 36 rows of cells (9.72 um)
  across the full width on the band side give 150.12 um.
* Width: 22,645 um2 over 150.12 um is 150.84 um, snapped to 150.876 um.
* Logic column: 150.876 - 2 x 33.25 = 84.4 um wide.
* The tag and crosscheck SRAMs take the row nearest the band, next to the
  port window and the result register, and the data ways the two rows below.

The bank has 784 signal ports. They lie on the edge toward the spine, over the
80 um nearest the band, and cross the inner SRAM column on M6 (horizontal,
0.064 um pitch). That edge holds 1,250 M6 tracks. The partition's M6 straps
stand 10.8 um apart and leave 1,157 of them, so the ports use 68%.

Fill outline
~~~~~~~~~~~~

The inclusion SRAMs (42.0 um) and 8 rows on the north side set the height of
``u_fill`` at 44.28 um, and 3,728 um2 then gives 84.24 um of width. The two
SRAMs stand at the west and east ends with their pins facing the logic
between them. The 933 signal ports lie on the 84.24 um north edge on M5,
toward the top's logic, and those above the SRAMs turn onto M6 over them.

Die and spine
~~~~~~~~~~~~~

* Height: two banks and the band, 150.12 + 11.88 + 150.12 = 312.12 um. The
  band is 44 rows.
* Width: 5:4 with the long side east-west gives 312.12 x 1.25 = 390.15 um.
  The die is 390.15 x 312.12 um (121,774 um2).
* South spine: 390.15 - 2 x 150.876 = 88.4 um between ``u_bank2`` and
  ``u_bank3``.
* North spine: the 24 x 24 um keep-out at the northeast corner pushes
  ``u_bank1`` 24 um west, which leaves 64.4 um between ``u_bank0`` and
  ``u_bank1``.
* The strip east of ``u_bank1``, below the keep-out, is 24 x 126.12 um.

.. code-block:: text

        north: snoop, eviction, AHB-Lite, clock, reset, test
      0             150.9     215.3                 366.2  390.2
      +----------------+--------+---------------------+-----+ 312.1
      |                |        |                     | KO  |
      |  u_bank0 (MX)  | north  |   u_bank1 (R180)    +-----+ 288.1
      |                | spine  |                     |strip|
      |          ports>|        |<ports               |fill |
      +----------------+--------+---------------------+-----+ 162.0
  west|                       band                          |
      +----------------+-----------+------------------------+ 150.1
      |          ports>|  south    |<ports                  |
      |  u_bank2 (R0)  |  spine    |    u_bank3 (MY)        |
      |                +---------+-+                        | 44.3
      |                | u_fill  | |                        |
      +----------------+---------+-+------------------------+ 0
      0             150.9      235.1                       390.2
                                 239.3
        south: micro-op return

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Size (um)
     - Orientation
     - Ports
   * - ``u_bank0``
     - 0, 162.0
     - 150.876 x 150.12
     - MX
     - east edge, the 80 um nearest the band
   * - ``u_bank1``
     - 215.274, 162.0
     - 150.876 x 150.12
     - R180
     - west edge, the 80 um nearest the band
   * - ``u_bank2``
     - 0, 0
     - 150.876 x 150.12
     - R0
     - east edge, the 80 um nearest the band
   * - ``u_bank3``
     - 239.274, 0
     - 150.876 x 150.12
     - MY
     - west edge, the 80 um nearest the band
   * - ``u_fill``
     - 150.876, 0
     - 84.24 x 44.28
     - R0
     - north edge
   * - keep-out
     - 366.15, 288.12
     - 24 x 24
     -
     - M1 to M7 blocked

.. list-table::
   :header-rows: 1

   * - Top area
     - Extent (um)
     - Holds
   * - north spine
     - x 150.9 to 215.3, y 162.0 to 312.1
     - P registers, steering, AHB-Lite slave, registers and counters, north
       pins
   * - south spine
     - x 150.9 to 239.3, y 44.3 to 150.1
     - crossbar, X registers, return port buffers
   * - band
     - y 150.1 to 162.0, full width
     - lookups from the west, fill bus from the strip, port buffers
   * - strip
     - x 366.2 to 390.2, y 162.0 to 288.1
     - fill pins and their buffers

``u_fill`` sits at the south end of the south spine because the north spine
cannot hold it next to the north banks' ports. It stands flush with
``u_bank2`` and leaves a 4.2 um plain channel to ``u_bank3``, below the south
banks' port windows, which start at 70.1 um. The return's port buffers stand
in the south spine above ``u_fill`` and drive the south pins on M7 across it.

The top's placed cells (1,874.6 um2) fill 7% of the 26,870 um2 that the
partitions and the keep-out leave, so the top is limited by wiring, not by
area.

Channels
~~~~~~~~

The band is the only long plain channel, 11.88 um wide, within the
specification's limit of 12 um. The channel between ``u_fill`` and
``u_bank3`` is 4.2 um. The spines and the strip hold the top's logic and are
not plain channels.

The band carries the lookups west of the spine and the fill bus east of it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks in 11.88 um
   * - M2
     - 0.036
     - 330, about 287 clear of the rails
   * - M4
     - 0.048
     - 247
   * - M6
     - 0.064
     - 185

The 178 lookups use 41% of the M4 and M6 tracks. The 364 wires of the fill bus
use 84% of them, or 51% with M2, over the 129 um from the strip to the spine.
This is the tightest channel of the die, so the top has no M6 straps. The top's
global route judges it, and the first trial route at placement did not finish
(run 20261220-place).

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
     - M4 (``lookup0_*``), M6 (``lookup1_*``)
     - the band
   * - south
     - micro-op return, 2 x 268
     - 536
     - M7
     - the south spine, across ``u_fill``
   * - east
     - fill
     - 364
     - M4 (``fill_data``), M6 (the rest)
     - the strip, the 40 um nearest the band
   * - north
     - snoop 58, eviction 57, AHB-Lite 95, clock, reset and test 52
     - 262
     - M5
     - the north spine

That is 1,340 pins in all. Snoops and evictions run down the spine to
``u_fill``, about 245 um, with repeaters in the top's rows. The fill bus runs
about 330 um from the strip to ``u_fill``. At placement it has one buffer a
net, which sets the top's worst slack, so it needs repeaters placed in the
band.

Routing layers
~~~~~~~~~~~~~~

* Partitions route signals on M1 to M6 and bring their supply pins out on M6.
* The top routes signals up to M7, and only M7 crosses a partition.
* M8 and M9 carry the top's power.
* The keep-out blocks M1 to M7.

Power
-----

Each partition has M1/M2 rails, M5 straps every 5.4 um and M6 straps every
10.8 um, with the M6 straps as its only supply pins. The SRAMs' M4 supply
pins are tied to the M5 straps over the macros. The top has an M8/M9 mesh
every 21.6 um with its supply pins on M9, and M7 straps every 10.8 um that run
north to south over the die and land on the partitions' M6 pins. The top's
own rows (spines, band and strip) get M1/M2 rails and M5 straps tied straight
up to M7. The top has no M6 straps, which leaves M6 to the buses in the band.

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
are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops at placement
     - Chains
   * - ``uoc_bank``
     - 4,009
     - 1,003, 1,002, 1,002, 1,002
   * - ``uoc_fill``
     - 2,148
     - 537 each
   * - ``klamath_uoc``
     - 1,099
     - 348, 348, 347 on ``clk``, 56 on ``hclk``

* The ``hclk`` flops form one of the top's four chains, so no chain crosses
  between clocks and no lockup latch is needed. The first stages of the
  synchronizers stay plain flops and are in no chain.
* ``scan_en`` holds every SRAM chip enable off and forces every clock gate
  open.
* ``test_mode`` bypasses the reset synchronizer, so that ``rst_n`` drives the
  reset tree straight from the pin.
* A shift simulation passes a pattern through every chain. It passes on the
  placed bank and fill partition and has not yet run on the top or on a final
  netlist.

Verification
------------

* The interface specification and a reference model come before the RTL.
  The model gives the outcome of each lookup from the order of fills, kills,
  invalidates and flushes, and names the cases where the interface leaves the
  order free.
* The self-checking top-level testbench is written from the specification by
  an engineer other than the RTL's author. Its twelve runs are ``workload``,
  ``reset_core``, ``reset_ahb``, ``registers``, ``fill_line``, ``snoop``,
  ``page``, ``queue``, ``random`` with seeds 1 and 2, ``cases`` (the case
  files kept as data) and ``model`` (the counterexamples below). The workload
  run streams windows with concurrent fills and prints
  ``FIGURE uops_per_cycle`` and ``FIGURE latency_bank0`` to
  ``latency_bank3``, and its activity gives the power. Each reset is tested
  alone in mid-traffic, with an access in the first cycle after it ends.
  After a reset of ``rst_n`` no write or page-walk step is outstanding, so
  the case ``reset_no_walk`` looks up two banks in every cycle across a
  reset and for 120 cycles after it, twice to cover all four, and the
  reference model fails any forced miss.
* Sign-off runs the testbench on the RTL, the synthesized netlist and the
  final netlist, draws mutants, and measures line and branch coverage.
* Our own scripts cover the rest: the scan shift simulation, a four-state
  simulation in Icarus in which no control output is unknown after reset,
  flat timing across the levels with extracted parasitics, the SLVT share of
  at most 25% of cells, and a check of each level's floorplan and placement
  against this plan (utilization, outline, keep-out, channels, pin sides and
  layers, macro orientation, chains, routing layers).
* CI runs that check on the placed partitions and on the top's floorplan,
  which it builds on the partitions' placed views. The top is not placed in
  CI, since that adds about four minutes to a run that aims at 20, so the
  top's chains and placed cells are checked by ``make check-own`` only.
* Each finding of the design review names the test or run that covers it.

Coherence models
~~~~~~~~~~~~~~~~

The fill and coherence protocol is model-checked in Murphi (rumur) before the
fill partition's RTL. One model covers the messages between decoders, fill
partition and bank, where a message that a state does not expect is an error.
The other covers the fill, kill, write-queue and inclusion pipeline cycle by
cycle. Both check ownership, data, order and deadlock at the smallest size at
which requests collide. ``make model`` runs them outside CI on four threads.
Both pass, in 8 s (``uoc_messages``, 670,092 states) and 46 s
(``uoc_pipeline``, 998,634 states), and each decision switched off makes its
model fail. What the models leave out is listed in the coherence models note
(Coherence models, section "What the models leave out").

Each counterexample is kept as a case file under ``tests/cases/`` and is one
step of the testbench's ``model`` run. Four of them changed the interface
specification, whose section "Rules of the fill and coherence interface" now
holds the rules below. The rest confirm fixes that were already in the plan.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - What failed with the decision off
     - Decision
   * - ``model_refill_before_eviction``
     - a fill of the line that replaced an evicted one entered the entry
       before a waiting snoop cleared it, so its way was named nowhere
     - interface rule: after a replacement at an ``icidx``, no fill or snoop
       with that ``icidx`` until the eviction is accepted
   * - ``model_snoop_before_eviction``
     - a snoop of the new line cleared an entry that still named the old
       line's queued way, which then stayed valid after its eviction
     - the same rule, extended to snoops
   * - ``model_snoop_after_eviction``
     - a snoop of a replaced line, accepted after its eviction, cleared the
       entry of the new line
     - interface rule: no eviction of a line while a snoop of it waits
   * - ``model_decode_after_page_invalidate``
     - a fill decoded before a page invalidate was presented after it and
       written with the old mapping
     - interface rule: the decoders drop every decode of the line or page in
       flight
   * - ``model_write_in_kill_cycle``
     - a write handed to a bank at the edge of its page's kill escaped the
       kill
     - ``uoc_fill`` offers no write in a kill cycle
   * - ``model_back_to_back_fills``, ``model_held_fill_page``,
       ``model_held_fill_message``, ``model_page_invalidate_queued``,
       ``model_flush_held_fill``, ``model_hold_fill``
     - the failures of review findings R1, R3, R4 and S2, and of the fill
       hold of S1
     - as in the plan

Results so far
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - ``uoc_bank``
     - ``uoc_fill``
     - ``klamath_uoc``
   * - testbench, twelve runs on the RTL
     - pass
     - pass
     - pass
   * - throughput and latency
     - 8.000 micro-ops a cycle, 5 cycles at every bank
     - the same
     - the same
   * - line and branch coverage (at least 90%)
     - 100%, 100%
     - 98.3%, 97.4%
     - 99.5%, 99.0%
   * - mutants caught (at least 26 of 30, and 14 of the 20 in control logic)
     - 22, control 19
     - 24, control 16
     - 25, control 15
   * - scan shift on the placed netlist
     - pass
     - pass
     - not run
   * - four-state reset simulation
     -
     -
     - pass

Every level runs the same top-level testbench, so its figures are the same at
each level. The mutant counts miss the bar at every level and stand in the
pending list of the sign-off configuration while the testbench is hardened.
The testbench has not yet run on a synthesized or final netlist, and
equivalence, flat timing and the drop analysis have not run.
