Routing of uoc_bank
===================

The bank was built again from the current RTL and outline, with the clock tree
step described in the run record of the partitions' clock tree and the SRAMs
on the M4 track grid. Global routing was clean, and we started detailed
routing as soon as it was. Detailed routing did not converge, and we stopped
it in its seventh iteration.

Global route
------------

Global routing had no overflow on any layer, with 24.2% of the resources
used. The stock step legalizes after its last repair, and on the first
placement that cost 30 ps on the kill compare (``kill_paddr`` through the
queue-entry compare to the valid bits). A setup pass after that legalization
(``POST_GLOBAL_ROUTE_TCL``) now follows it. On this placement it found nothing
to repair.

.. code-block:: text

   Total          2119491        513274           24.22%             0 /  0 /  0
   post_grt: before, slow setup 0.7 ps (tns 0.0), fast hold 4.2 ps
   report: cells 21187, flops 4009 (scan 4009), clock gates 13, buffers 8912
   report: cell area 3202.4 um2, macro area 9336.6 um2, core 150.9 x 150.1 um, utilization 55.3%

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6971.     iteration 0, 14 min
   [INFO DRT-0199]   Number of violations = 1062.     iteration 1, 18 min
   [INFO DRT-0199]   Number of violations = 672.      iteration 2, 11 min
   [INFO DRT-0199]   Number of violations = 23.       iteration 3, 5 min
   [INFO DRT-0199]   Number of violations = 6.        iteration 4
   [INFO DRT-0199]   Number of violations = 6.        iteration 5

Four of the six markers that were left are spacing between the lowest pin stub
of an SRAM (``rd_out[0]`` on M4) and the obstruction of the SRAM that it was
stacked on, at each of the four abutments of the two columns. The router can't
move either shape. The fifth is the clock pin beside ``rst_n`` on M6, where the
root net's double-spacing rule meets the next port's track. The sixth is a
signal wire beside a VDD strap on M3.

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_data2.u_macro net:data_rdata\[0\]\[0\]
     bbox = (33.2140, 47.0880) - (33.2500, 47.1360) on Layer M4
   violation type: Metal Spacing
     srcs: net:rst_n net:clk
     bbox = (150.5170, 107.6800) - (150.9300, 107.7120) on Layer M6

Fix
---

* Stacked SRAMs now stand six M4 tracks (0.288 um) apart.
* The clock port takes the last micron of the port window alone, so it has
  free tracks on both sides.

Both change the floorplan, so the bank was started again from the floorplan.
On the new floorplan the tree step ended at +1.3 ps of setup at SS and +5.7 ps
of hold at FF, and global routing was again clean:

.. code-block:: text

   Total          2117913        505380           23.86%             0 /  0 /  0
   post_grt: before, slow setup 0.0 ps (tns 0.0), fast hold 5.6 ps
   report: cell area 3167.4 um2, macro area 9336.6 um2, core 150.9 x 150.1 um, utilization 55.2%

Its detailed route, run again from that global route on four threads, was
clean after five iterations and 45 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7004.     iteration 0, 14 min
   [INFO DRT-0199]   Number of violations = 915.      iteration 1, 17 min
   [INFO DRT-0199]   Number of violations = 727.      iteration 2, 9 min
   [INFO DRT-0199]   Number of violations = 17.       iteration 3, 4 min
   [INFO DRT-0199]   Number of violations = 4.        iteration 4
   [INFO DRT-0199]   Number of violations = 0.        iteration 5

Extraction of the routed bank read 24 ps worse at SS than global routing had
estimated, on the kill compare again. The timing ECO stage swapped seven cells
on those paths from RVT to LVT, which needs no new routing:

.. code-block:: text

   eco: before, slow setup -24.0 ps (tns -1137.2), hold 18.9 ps
   eco: before, fast setup 323.0 ps (tns 0.0), hold 2.6 ps
   eco: after 7 swaps, slow setup 2.2 ps (tns 0.0), hold 18.9 ps
   eco: after 7 swaps, fast setup 323.0 ps (tns 0.0), hold 2.6 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Router markers
   * - first placement, global route
     - -31.8, -3,212.2
     - +5.3
     - 0
     - not routed
   * - second placement, global route
     - +0.7, 0
     - +4.2
     - 0
     - 6 at iteration 5, stopped
   * - SRAMs apart, clock pin alone, global route
     - 0.0, 0
     - +5.6
     - 0
     - 0 at iteration 5
   * - the same, routed and extracted, before the ECO
     - -24.0, -1,137.2
     - +2.6
     - 0
     - 0
   * - after seven Vt swaps
     - +2.2, 0
     - +2.6
     - 0
     - 0

Failed or unchecked
-------------------

* Hold at FF on the extracted layout is +2.6 ps, under the 6 ps margin that
  the flow aims for, so flat timing may show a few ps less.
* The bank holds over 5,000 hold buffers from the tree step and about 900
  more from global routing, mostly on scan shift paths and SRAM write data.
