Top detailed route on the routed uoc_fill view
==============================================

We routed the top in detail on the database that the placement record ends
with: the view of the routed ``uoc_fill``, the view of the placed
``uoc_bank``, CUGR's global route with 9,250 overflow in the band, and timing
at global route of -154.8 ps setup and -73.2 ps hold at SS. The aim was to see
whether the band's overflow routes out before the bank's routed view arrives.

Pin access passed on every partition pin, and the router's violations fell
with each pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 8982.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2141.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 893.

The first two passes took 13 and 18 minutes on four cores and 10 GB, the third
9. We stopped the run at the start of the fourth pass, because the top has to be built again on the bank's routed
view in any case, whose outline is a row taller at each end.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 8,982
   * - 1
     - 2,141
   * - 2
     - 893

What follows from it:

* The band is the top's routing limit. Its 11.856 um carry the lookups and the
  fill bus on M4 and M6, and the placer also fills it with repeaters and
  lookup logic, whose pins and vias take M2 and M3. The plan allows only port
  buffers there. A placement blockage over the band, with the port buffers put
  on their pins, is the next thing to judge at global route.
* The resizer cannot read CUGR's routes, so the top has no repair after the
  tree. Setup and hold at global route stand as the tree left them.
* Not run: fill, GDS, the final report and its drop analysis, flat timing and
  sign-off's whole run of the top. The bank had no routed layout yet, so flat
  timing stops at its missing netlist.
