Top with repeater islands in the band and split clock gates
============================================================

Two trial tops were built at commits 3320475 (trial 2) and 8b6393b (trial 3)
on the routed partitions of run 20261221-make-signoff, in build folders of
their own, to judge the closure changes to the top before the partitions
were rebuilt. Trial 2 went to detailed routing, trial 3 to global routing.

Band
----

The fill bus crossed 127 um of band and the lookups 141 um without a cell.
With a repeater island of 25 rows in each plain stretch (x 72 to 88 um and
287 to 309 um), every net that spans an island gets a BUFx4f there before the
resizer's repair, and no wire runs more than 63 um along the band.

.. code-block:: text

   band repeaters: 153 nets buffered in the island from 72.0 to 88.0 um
   band repeaters: 205 nets buffered in the island from 287.0 to 309.0 um
   post_cts: before repair, slow setup -92.8 ps (tns -3277.1), hold -21.2 ps
   post_cts: after repair, slow setup -4.1 ps (tns -5.7), hold 48.2 ps

.. list-table::
   :header-rows: 1

   * - Figure (flow, old views)
     - Run 20261221-make-signoff
     - Trial 2
   * - Setup at SS after the tree, before repair
     - -395.5 ps (TNS -18,681)
     - -92.8 ps (TNS -3,277)
   * - Setup at SS after repair
     - +12.0 ps
     - -4.1 ps (``u_bank3/scan_en``)
   * - Setup at global route (flow's report)
     - 0.0 ps
     - -9.2 ps
   * - Slew violations at global route
     - 0
     - 0
   * - CUGR wire overflow
     - 7,307
     - 9,225
   * - Router violations after 24 iterations
     - 2
     - 28

The fill and lookup paths are no longer the worst after the tree. CUGR's
overflow rose where the nets drop into the islands: at the east island's
east edge, guides of 401 nets on M4 in a 4 um column. The band's M4 and M6
carry 318 nets across the east stretch, at the capacity of its 10.8 um, in
both runs, and CUGR leaves M2 unused there.

The first trial packed the repeaters into the west third of the island
(columns 0.648 um apart). Spread over the whole island, the overflow did not
change (9,129 and 9,225), so the repeaters' pins are not its cause.

Router leftovers
----------------

All 28 violations left after the 24th iteration lie on the spine edges of
``u_bank0`` and ``u_bank2`` (x 150.93 um): M6 shorts between a port's wire and
the bank's own M6 strap ends inside the bank's edge, and M4 spacing at the
edge. These were the old banks with their 784 ports over 80 um, at 68% of
the free tracks, with ports on the track next to a strap. The rebuilt banks
spread the ports over 100 um and keep a free track beside each strap.

.. code-block:: text

   violation type: Short
     srcs: net:VDD net:res_data\[754\]
     bbox = (150.5170, 119.8720) - (150.9300, 119.9040) on Layer M6

Clock tree
----------

The tree builder took ``u_bank2``, ``u_fill`` and ``u_bank3`` for one
obstruction over the whole south spine even with ``u_fill`` centred, and put
the leaf buffers of ``u_return0``'s gated clock on the band's edge, up to
80 um from their registers. Trial 3 splits each clock gate into one per
25 um group of its registers (11 of 12 gates, 41 clones), repairs the
enables, and builds the tree without obstruction awareness. Clock slew at
the registers' clock pins, placement estimate after the tree:

.. list-table::
   :header-rows: 1

   * - Registers
     - Trial 2, SS / TT / FF
     - Trial 3, SS / TT / FF
   * - Behind clock gates (962)
     - 102.9 / 102.4 / 104.9 ps, 144 pins over 60 at TT
     - 16.7 / 12.5 / 11.0 ps
   * - Ungated (142)
     - 39.9 / 36.3 / 35.1 ps
     - 34.4 / 30.9 / 29.7 ps

Trial 3 met setup after the tree (+5.9 ps at SS, hold +26.5 ps at FF) and at
global route (0.0 ps, no slew or capacitance violation). A structural check
of every register's clock sources passed on the split netlist (1,104
registers) and failed on a copy with one clone's enable swapped.

Not run
-------

Trial 3 was not routed and neither trial was signed off. Both used the old
partition views, which read the fill port 44 ps better than flat timing (run
20261221-views-against-flat).
