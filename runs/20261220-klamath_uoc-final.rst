Top rebuilt on the routed partitions
====================================

We rebuilt ``klamath_uoc`` from synthesis on the views of the routed and
signed-off ``uoc_fill`` and ``uoc_bank``. The bank's outline is now 150.66 um
high with its spare rows, so the north banks moved to y 161.436 um and the band
narrowed to 10.776 um. Three things were changed and judged at placement, after
the tree and at global route: the band, the partition clocks and the placement
of repeaters.

Band
----

The plan allows only port buffers in the band. A placement blockage over it
stopped the stock flow twice. Repeaters that ``repair_design`` put on the
Steiner midpoints of the fill bus landed over the banks or in the band, out of
the detailed placer's reach, and the tap cells stood on blocked rows:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 325 instances:
   [WARNING DPL-0004] Placed in rows check failed (143).
   [ERROR DPL-0033] detailed placement checks failed.

The band's rows are now cut instead, except at its west end, at the spines'
crossing and at its east end under the strip. Every cell that stands over a
partition or in the band is moved into the free areas before each
legalization. A west end of 4 um left 106 of the lookups' port buffers and
their first repeaters unplaced, and 10 um holds them.

Global-route overflow
---------------------

CUGR's overflow stayed high after the band was cut. We counted global-route
guides per 2 um bin and layer in the database to find where. At a placement
density of 0.50 the hot bins were at the west edge of the spines' crossing
(x 154 to 160 um, y 144 to 168 um, M2 to M4), where the top's 1,900 um2 of
cells stood in one block between the lookups and the port windows of
``u_bank0`` and ``u_bank2``. At 0.30 that spot cleared and a new one appeared
above ``u_fill``'s northeast corner (x 230 to 234 um, y 46 to 52 um), where
fill-bus repeaters had been moved to the nearest free point, at the far end of
a 240 um wire. A repeater now goes to the free point nearest both its driver
and its loads, which puts those at the spines' crossing.

.. code-block:: text

   Total wire overflow:   7374
   Bottleneck:            (3, 642, 273)

The bottleneck is on M4 at x 366 um, y 156 um, where the fill bus turns from
the strip into the band.

Partition clocks
----------------

A partition's registers are clocked at its pin's arrival plus the latency that
its view gives (mean of ``min_clock_tree_path`` and ``max_clock_tree_path``:
234.6 ps for the bank and 162.4 ps for the fill partition at SS). We tried
several trees for the five pins, judged on placement parasitics with the clock
wire estimate on M5:

.. list-table::
   :header-rows: 1

   * - Tree from the clock port
     - Pin arrival at SS (ps)
   * - root, trunk and leaf buffers, one of each
     - 375 to 401
   * - a buffer every 40 um
     - 468 to 502
   * - one root, a leaf at each pin (star)
     - 268 to 514
   * - root and hub (BUFx24, LVT), a BUFx12f leaf at each pin
     - 226 to 261

The last one is built. Delay buffers in front of the leaves bring every
partition to the latest one, and three delay buffers at the root of the top's
own tree bring the top's registers there too:

.. code-block:: text

   post_cts: u_fill/clk at 330.7 ps with 2 delay buffers, registers at 493.1 ps (view 162.4)
   post_cts: u_bank3/clk at 236.5 ps with 0 delay buffers, registers at 471.1 ps (view 234.6)
   post_cts: u_bank2/clk at 239.7 ps with 0 delay buffers, registers at 474.4 ps (view 234.6)
   post_cts: u_bank1/clk at 270.5 ps with 1 delay buffers, registers at 505.2 ps (view 234.6)
   post_cts: u_bank0/clk at 270.7 ps with 1 delay buffers, registers at 505.4 ps (view 234.6)
   post_cts: top registers' mean 486.5 ps with 3 delay buffers at the root, 394.9 ps before

At FF the partitions' registers are about 30 ps after the top's, since the
balance is made at SS.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Build
     - SS setup after repair (ps)
     - SS / FF hold after repair (ps)
     - CUGR overflow
   * - last build, placed bank view
     - -9.1, then -154.8 at global route
     - -74.1 / -57.9
     - 9,250
   * - band cut, density 0.50, one buffer each for root, trunk and leaf
     - stopped in repair (EST-0104, parasitics not estimated again after global_connect)
     - not run
     - not run
   * - band cut, density 0.50, 40 um clock chains
     - -131.0
     - +14.7 / +10.8
     - 8,241
   * - density 0.30, root-hub-leaf partition clocks
     - -124.9
     - +37.5 / +15.0
     - 8,384
   * - repeaters between driver and loads
     - -72.4
     - +31.6 / +11.0
     - 7,374

The worst paths end at ``u_fill/fill_ppage``: from the strip, through the band
and down the south spine, about 280 um with repeaters at the band's east end
and at the spines' crossing only.

Detailed route
--------------

The first detailed route on this global route fell from 5,473 violations to
349 by its 15th iteration and then barely moved. Nearly all of them lay at the
south edge under ``u_fill``, between the return nets and ``u_fill``'s
obstruction:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_fill net:uop0_data[138]
     bbox = (176.0640, 0.2350) - (176.0880, 0.2470) on Layer M5

The return nets' guides showed why. CUGR brings each one down M7 across
``u_fill`` in its output buffer's column and jogs to the pin's column on M4 in
its lowest row of cells (y 0 to 0.57 um), which the view leaves partly free,
since the partition's spare row lies outside its obstruction:

.. code-block:: text

   M7 169.86 0.0 170.43 47.31
   M4 164.73 0.0 170.43 0.57
   bterm 164.928 0.0

Obstructing the edge strips, first 0.3 um and then 1.2 um deep, left CUGR's
guides unchanged, and the second route stalled at 412 violations, now shorts
on M6 with ``u_fill`` and VSS. The return nets' guides below the output
buffers are now drawn again before detailed routing: down M7 in the pin's own
column, with the jog on M2 to M6 in the rows between ``u_fill`` and the
buffer. The strips stay obstructed so that the router keeps out of them.

The third route, on the redrawn guides, started with more violations and
settled at the same place:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 11
     - 12
   * - Violations
     - 20,409
     - 2,097
     - 1,149
     - 748
     - 693
     - 638
     - 614

Of the 693 at the fifth iteration, 560 lay within 10 um of the south edge
between x 150 and 230 um, shorts on M6 between return nets, ``u_fill`` and
VSS at y 0.6 to 0.9 um:

.. code-block:: text

   violation type: Short
     srcs: inst:u_fill net:uop1_data[2]
     bbox = (197.3010, 0.7680) - (197.5470, 0.8000) on Layer M6

So the router leaves the M7 pins at the die's edge through a via down to M6
whatever the guides say. The pins' access points are the next thing to read,
and a longer M7 pin that reaches past ``u_fill``'s spare row the next thing to
try. The twelfth iteration alone took 14 minutes, so that route was stopped
and the final one ends after its sixth iteration.

Final route and extraction
--------------------------

The final route ended after its sixth iteration with 689 violations, the same
cluster at the south edge. The timing ECO stage read the extracted layout and
swapped 473 cells to LVT, which cut the total but not the worst path:

.. code-block:: text

   eco: before, slow setup -111.2 ps (tns -6200.9), hold -8.2 ps
   eco: before, fast setup 157.1 ps (tns 0.0), hold -9.5 ps
   eco: after 473 swaps, slow setup -111.2 ps (tns -2844.9), hold -8.2 ps
   u_fill/fill_ppage[39] (uoc_fill)     1325.48 1436.66 -111.18 (VIOLATED)
   u_lookup.ppage1[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  315.02  305.51   -9.51 (VIOLATED)

The worst setup paths are the fill bus from the strip to ``u_fill``, 40 ps
worse than the estimate after the tree. One lookup input misses hold at FF by
9.5 ps, which no repair after global routing could reach (the resizer cannot
read CUGR's routes).

The first GDS merge stopped because the top named no GDS for its partitions:

.. code-block:: text

   [ERROR] LEF Cell 'uoc_bank' has no matching GDS/OAS cell. Cell will be empty.

``ADDITIONAL_GDS`` now names the partitions' final GDS.

Sign-off
--------

``make signoff-klamath_uoc`` on this GDS failed. The function group, the
gate-level bench, equivalence, clocks, constraints, corners, the power grid
and the macro checks passed. The misses, each a row of ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.10827 ns (at least 0), fill_ppage[39] to u_fill/fill_ppage[39]; 53 of 4737 endpoints miss
   fail hold/func/FF: -0.011871 ns (at least 0), lookup1_ppage[3] to u_lookup.ppage1[3]$_DFF_P_/D; 4 of 4732 endpoints miss
   fail setup/shift/SS: -1.2957 ns (at least 0), scan_in[23] to u_ahb.address[0]$_DFFE_PP_/SI
   fail slew/func/SS: 117 pins over; worst place10268/A 0.4532 ns (at most 0.32)
   fail shorts: 4 shorts: VDD to VSS to net8177 to net8375, res_data[165] to res_data[195], ...
   fail drop/VDD: 7.3213 % (at most 2), 51.2 mV at wire11477 (385.668, 153.09)
   fail unread_input: 42 unread inputs not listed under [[allow]] what = "unread_input"
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ahb.settle[2] (hclk) to scan_out[23] (clk)

* The shift-mode misses and the unlisted crossing come from one cause: the
  top's SDC times every scan port against ``clk``, while chain 23 runs on
  ``hclk``. Its ports need ``hclk`` budgets.
* The IR drop peaks at the band's east end under the strip, whose rows have
  rails but stand away from the top's own straps.
* The slew misses are repeaters of the band's long wires, which the top's flow
  cannot repair after CUGR's global route.

DRC took 66 minutes and reported 81 markers in six rule classes, all where
the router left violations:

.. code-block:: text

   fail rule/M6.AUX.3: 26 of 'M6 may not bend' at (150.93, 192.06) in klamath_uoc
   fail rule/M7.S.1: 18 of 'Min. horizontal spacing between M7 : 32nm' at (228.51, 22.81) in klamath_uoc
   fail rule/V6.S.1-2-3: 13 of 'Min. spacing between V6 : 45nm' at (185.33, 43.86) in klamath_uoc

Not run: a second whole run after the pending rows were written.
