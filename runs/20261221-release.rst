Release build
=============

The last closure round before release 1.0. It rebuilt the bank's ECO stage
and the top twice in the main build folder, on partition views whose register
latency is taken without derates (the view writer's fix after run
20261221-closure), and signed off every level.

uoc_bank hold
-------------

The bank's last hold misses at FF were port buffers straight into registers
whose gated clock arrives about 20 ps after the port budget's reference
register (``r_key`` behind ``u_r_gate``, and one write-queue entry).

The hold-buffer ECO (``HOLD_ECO_BUFFERS = 1``) put a BUFx2 in front of each of
the three data pins and routed the routed bank again. The router stopped on
a pin of an untouched net, and after that net's wire was destroyed it routed
the whole bank again and stalled at 97 markers, M1 and M2 spacing spread over
the logic columns:

.. code-block:: text

   [ERROR DRT-1231] Pin _18232_/A does not have access point
   eco_hold_buffers: no access point on _18232_/A, net net209 is routed again
   [INFO DRT-0199]   Number of violations = 97.      (iterations 10 to 64)

That database was dropped. The ECO stage now changes flavors on the capture
side instead (``flow/uoc_bank/eco_clock_hold.tcl``): the failing register
from LVT to RVT, for its shorter hold time, then the cells of its clock path
from RVT to LVT, which in practice is the clock gate. Every swap keeps the
outline and pins, so the routing stays as it is.

.. code-block:: text

   eco: u_r_gate.u_icg to ICGx1_ASAP7_75t_L, hold at r_key[12]$_DFF_P_/D -0.9 to 2.9 ps
   eco: after 7 clock swaps, fast setup 318.2 ps (tns 0.0), hold 2.7 ps
   SIGNOFF PASS uoc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure layout
     - This layout
   * - Hold at FF (sign-off)
     - -3.7 ps, 3 endpoints
     - +2.8 ps
   * - Setup at SS (sign-off)
     - +2.3 ps
     - +2.4 ps
   * - Router markers
     - 0
     - 0

The run was recorded with ``--record``.

Top, first build
----------------

Built from the tree with four changes: M7 obstructed over a 0.4 um strip
inside each bank's port edge, repeater chains into the partitions spread
evenly, M8 and M9 pairs every 10.8 um, and intended skews of 60 ps for
``u_fill`` and 20 ps for the north banks.

The router finished with no marker after its 5th iteration (4,508, 835, 678,
69, 2, 0). The three earlier closure builds had ended with 23 to 114 markers
after 24 iterations, most of them at the west banks' port edges.

The drop analysis had been read on the closure layout with the banks' power
counted (in run 20261221-closure each bank counted with no power, because its
own run had failed), and read 2.16% on VDD at the centre of ``u_bank3`` and
1.95% on VSS, against the top's 2.0% share. That is why the M8 and M9 pairs
are now twice as dense.

Setup missed by 20.1 ps at SS after the ECO stage, on five endpoints into
``u_fill``. The ECO's clock balance on the extracted top found every partition
earlier than the placement estimate had put it:

.. code-block:: text

   eco: u_bank2 registers -27.6 ps from the top registers' mean at SS plus its intended skew
   eco: u_bank3 registers -30.8 ps from the top registers' mean at SS plus its intended skew
   eco: u_fill registers -23.8 ps from the top registers' mean at SS plus its intended skew
   eco: after 0 hold swaps, slow setup -20.1 ps (tns -32.2), hold 17.2 ps

The partitions' clock wires from the root through the hub to each leaf run
for 150 to 250 um, are routed on M7 and are estimated at M5's resistance. The
closure build had shown the same error (22 to 32 ps). The worst path,
``fill_data[205]``, also ended on a 100 um wire into ``u_fill`` (42.9 ps, 131
ps of slew) whose repeater chain had not been spread, because the straight
line from its port buffer crosses ``u_bank3``.

Top, second build
-----------------

Built from synthesis on the signed-off bank's views, with the partition clock
targets 30 ps later (``PARTITION_CLOCK_CORRECTION``) and repeater chains spread
from a later repeater where the line from the driver leaves the free areas
(269 repeaters of 210 chains). A delay buffer in front of a partition's clock
leaf now stays only where it lands nearer its target than the arrival
without it, since the first build had put the north banks 44 ps after the
others on the estimate.

.. code-block:: text

   post_cts: u_fill/clk at 399.9 ps with 4 delay buffers, registers at 603.7 ps (view 203.8)
   post_cts: top registers' mean 494.5 ps with 6 delay buffers at the root, 308.5 ps before
   post_cts: after repair, slow setup 40.0 ps (tns 0.0), hold 25.5 ps
   Total wire overflow:   8695
   [INFO DRT-0199]   Number of violations = 0.       (after the 4th iteration)
   eco: before, slow setup -4.0 ps (tns -6.2), hold 18.2 ps
   eco: after 10 swaps, slow setup 0.5 ps (tns 0.0), hold 18.2 ps

The router was clean after its 4th iteration (4,294, 891, 691, 94, 0), the
second build in a row to finish with no marker. The first sign-off run of
this layout missed setup by 0.4 ps at SS on ``fill_data[244]`` into
``u_fill``, where the flow's extraction had read +0.5 ps. It was stopped, and
the top's ECO stage now swaps RVT cells to LVT on every path with less than
5 ps at SS (``SETUP_ECO_MARGIN``), ten swaps here:

.. code-block:: text

   eco: after 10 margin swaps, slow setup 5.2 ps (tns 0.0), hold 18.2 ps
   eco: after 10 margin swaps, fast setup 224.4 ps (tns 0.0), hold 11.0 ps

Sign-off of that layout reads setup +4.2 ps at SS (``fill_data[106]`` into
``u_fill``) and hold +5.1 ps at FF. Flat timing agrees within 2.4 ps on setup:

.. code-block:: text

   FLAT func  SS setup WNS      1.8 TNS        0.0  hold WNS     10.4 TNS        0.0  (ps)
   FLAT func  FF setup WNS    222.2 TNS        0.0  hold WNS      3.9 TNS        0.0  (ps)
   FLAT shift SS setup WNS    575.9 TNS        0.0  hold WNS     32.0 TNS        0.0  (ps)
   FLAT shift FF setup WNS    914.2 TNS        0.0  hold WNS      6.3 TNS        0.0  (ps)

The clock balance on the extracted top (``make check-clock-balance``) puts
the registers' mean clock arrival at SS as follows, against the aims of
``PARTITION_CLOCK_SKEW``:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Mean at SS (ps)
     - Against the top's
     - Aim
   * - top
     - 1,046
     - 472.6
     - 0
     - 0
   * - ``u_bank0``, ``u_bank1``
     - 4,009 each
     - 483.8, 482.1
     - +11.2, +9.5
     - +20
   * - ``u_bank2``, ``u_bank3``
     - 4,009 each
     - 489.4, 489.2
     - +16.8, +16.6
     - 0
   * - ``u_fill``
     - 2,194
     - 544.3
     - +71.7
     - +60

The 30 ps correction left every partition within 17 ps of its aim, where the
first build had been 24 to 31 ps early.

The drop on VDD fails, at 2.26% against the top's 2.0% share, in the first
rows above ``u_fill``'s north-west corner beside ``u_bank2``. The doubled
M8/M9 pairs took the banks' centres from 2.16% (``u_bank3``) to 1.37 to
1.56%, and the rest of the die reads 1.97% or less, but the corner's rows
hold the return's port buffers and are fed only by M1 and M2 rails from an M5
pair 10 um east and an M6 strap 11 um north, both stopped by the partitions'
halos. A strap into that corner changes the floorplan and rebuilds the top,
which this session did not do.

Top, third build
----------------

Built again from the floorplan with one more M5 pair, halfway between the
regular ones at x 158.6 um, up the south spine's west side. The router was
clean after its 4th iteration (3,990, 856, 726, 90, 0), the third build in a
row, and the ECO stage read setup +6.8 ps at SS and hold +8.4 ps at FF after
17 margin swaps.

Its sign-off passed every check, the drop included (1.66% on VDD and 1.53%
on VSS, from 2.26% and 1.48%), and was recorded. Flat timing then read the
fill bus into ``u_fill`` 1.5 ps short at SS on ``fill_data[49]``, where
sign-off on the partition's view had passed:

.. code-block:: text

   FLAT func  SS setup WNS     -1.5 TNS       -1.5  hold WNS     25.8 TNS        0.0  (ps)

The path crosses five RVT repeaters, and inside ``u_fill`` two hold buffers
that its own hold repair put there. The top's ECO margin went from 5 to
12 ps, which swapped 36 cells to LVT on the routed database (flow setup
+12.3 ps at SS, hold +8.4 ps at FF, same routing). On that layout:

.. code-block:: text

   FLAT func  SS setup WNS      3.8 TNS        0.0  hold WNS     25.8 TNS        0.0  (ps)
   FLAT func  FF setup WNS    222.7 TNS        0.0  hold WNS      3.9 TNS        0.0  (ps)
   FLAT shift SS setup WNS    592.1 TNS        0.0  hold WNS     32.0 TNS        0.0  (ps)
   FLAT shift FF setup WNS    923.4 TNS        0.0  hold WNS      6.3 TNS        0.0  (ps)

and ``make check-own`` passed whole. Its clock balance at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Mean at SS (ps)
     - Against the top's
     - Aim
   * - top
     - 478.8
     - 0
     - 0
   * - ``u_bank0``, ``u_bank1``
     - 481.6, 479.9
     - +2.8, +1.1
     - +20
   * - ``u_bank2``, ``u_bank3``
     - 482.8, 482.5
     - +4.0, +3.7
     - 0
   * - ``u_fill``
     - 536.5
     - +57.7
     - +60

The north banks landed 17 to 19 ps before their aim in this build, where the
second build had them 9 to 11 ps before it; the delay buffers' 35 to 55 ps
steps leave that much. Their lookups and the kill paths from ``u_fill`` still
close.

The sign-off of the layout after the ECO round was run with ``--release``.

.. code-block:: text

   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults

The three lines are the ``--release`` runs. The top's reads setup +6.3 ps at
SS (``fill_valid`` into ``u_fill``), hold +11.8 ps at FF, the drop 1.66% on
VDD and 1.53% on VSS, clock slew 23.5 ps at TT and 149.7 mW at TT on the
workload run. Its ``record`` check compared the figures with the row that the
run before the last ECO round wrote, within 2%.

Not run: ``make signoff`` from a fresh clone at the release commit, and the
budgets, boundaries and floorplan reports on the layout after the last ECO
round (the notes carry those of the layout before it).

The three new reports (``make report-budgets``, ``make report-flat-boundaries``
and ``make report-floorplan``) were each seen to fail with a message on a
missing input: a missing SPEF of the top, a missing partition constraint file
and a missing sign-off report of the top.
