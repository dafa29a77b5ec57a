Top with the micro-op ports clear of the M7 straps
==================================================

The top's first GDS (run 20261220-klamath_uoc-final) failed sign-off on its
router violations, on the fill bus's setup, on IR drop at the band's east end
and on three constraint faults. This run rebuilt ``klamath_uoc`` from synthesis
at commit 6592ed0 on the same partition views, with one fix for each cause
found in that run's reports. Its layout was not signed off: ``uoc_fill`` was
changed next (run 20261221-uoc_fill-port-compare), and the top was built again
on its new views.

Router violations at the south edge
-----------------------------------

Of the 689 violations left by the detailed router, 630 lay within 1.2 um of
the south edge or at ``u_fill``'s top edge, all on return nets. Their sources
named the supply nets on M7 and V6 next to the micro-op ports:

.. code-block:: text

   Short                 srcs: net:VSS net:uop0_data[64]    bbox = (164.1600, 0.6390) - (164.1920, 0.6830) on Layer M7
   Metal Spacing         srcs: net:VDD net:uop0_next[3]     bbox = (153.5680, 1.0230) - (153.6000, 44.9710) on Layer M7
   Short                 srcs: inst:u_fill net:uop1_data[0] bbox = (196.7250, 0.8320) - (197.0350, 0.8640) on Layer M6

The top's M7 straps over ``u_fill`` stand every 10.8 um and stop 0.6 um (VSS)
and 1.0 um (VDD) short of the south edge, where they land on ``u_fill``'s M6
supply pins. The port placer keeps ports off straps that touch the die's edge
only, so 536 ports were spread over all 1,348 M7 tracks, and those beside or
under a strap could not run straight up M7: their wires stepped onto M6 inside
``u_fill``. The top's port script now also keeps every port 0.2 um clear of a
strap on its layer that runs toward its edge and comes within 50 um of it
(1,142 free tracks remain).

IR drop
-------

Sign-off's drop map of the first GDS had three hot areas on VDD: the band's
rows under the strip (x 360 to 390 um, y 150 to 170 um, up to 7.3%), the band's
rows at the spines' crossing (x 220 to 240 um, up to 4.3%) and the rows just
above ``u_fill`` (y 45 to 50 um, up to 2.5%). The band had no M6 strap, and its
rows' M5 straps reached the M6 straps of the strip and the spines 10 to 15 um
away. The top's grid now has an M6 pair through the band's rows only (the
band's plain stretches are obstructed on M6 while the grid is built) and one
just above ``u_fill``.

Constraints
-----------

* Scan chain 23 runs on ``hclk``, but both SDCs timed ``scan_in[23]`` and
  ``scan_out[23]`` against ``clk``. They are budgeted against ``hclk`` now.
* In shift mode the removal check from ``rst_n`` to the reset synchronizer's
  two flops failed by 78.7 ps. The synchronizer's output is not used in shift
  mode, and its release has no hold check there, as in functional mode.
* The 42 AHB-Lite inputs that the slave ignores are listed under ``[[allow]]``
  with the interface's reason.

Clock balance
-------------

On the routed top, the partitions' registers came 10 to 45 ps and ``u_fill``'s
33 ps before the top's mean, where the balance after the tree had put them
within 20 ps of it. The balance used the platform's clock wire estimate of
51 ohm/um, and the top's clock nets are routed on M4, M5 and M7. It now uses
M5's values: at the tree, the hub buffer's delay read 88.9 ps instead of
141.9 ps and ``u_fill``'s pin 297 ps instead of 420 ps.

Results
-------

.. code-block:: text

   post_cts: after repair, slow setup -66.6 ps (tns -1396.4), hold 47.4 ps
   post_cts: after repair, fast setup 198.5 ps (tns 0.0), hold 29.7 ps
   Total wire overflow:   6936
   [INFO DRT-0199]   Number of violations = 3105.   (iteration 0; 20,409 before)
   [INFO DRT-0199]   Number of violations = 3.      (iterations 7 to 11)
   eco: before, slow setup -150.3 ps (tns -4350.9), hold 14.9 ps
   eco: after 473 swaps, fast setup 106.4 ps (tns 0.0), hold 0.9 ps
   Percentage drop  : 1.83 %   (VDD, the flow's own analysis)
   Percentage drop  : 2.00 %   (VSS)

* Routing: 3 violations left, M6 shorts at ``u_bank0``'s east edge (two nets
  of the top's own), against 689.
* Setup on the extracted layout, at SS: 47 endpoints fail, 45 of them
  ``fill_ppage`` and ``fill_laddr`` into ``u_fill``, whose paths end at the
  kill compare of a held fill inside ``u_fill`` (setup arc 122 to 131 ps,
  against 28 ps for ``fill_data``); ``snoop_valid`` -14.9 ps and
  ``fill_valid`` -0.6 ps. ``fill_data`` passes.
* The worst bit, ``fill_ppage[27]``, missed by 150.3 ps: its repeater stood in
  the north spine at the fill pins' latitude, so the wire from the strip ran
  237 um down into the band, along it and up again, with 478 ps of slew at its
  end. The repeater placement now counts a wire between two free areas through
  the band (commit bff9d07).
* Hold: no miss at SS or FF on the flow's extraction.
* Slew: 38 pins over 320 ps (117 before), the worst on that wire.
