Top with the band's drivers sized and u_fill clocked later
==========================================================

The top was built again from synthesis at commit 1595814 on the routed views
of ``uoc_bank`` and ``uoc_fill``, after the run 20261221-klamath_uoc-final.
Changes, each from a figure of that run:

* Buffers that drive a net along one of the band's plain stretches are at
  least a BUFx12f (strip's end) or a BUFx6f (west end): the fill port's
  BUFx2 and BUFx3 had left 335 to 420 ps of slew and -39.5 ps of setup.
* The 2.7 um channel east of ``u_fill`` is no free area: the return ports on
  its south edge had their buffers moved 150 um north (530 ps of slew).
* ``u_fill``'s registers are aimed 30 ps after the others, since its outputs
  had 62 ps of setup to spare; setup is repaired after the tree to a 40 ps
  margin; the band's M6 pair runs past every row island's end; detailed
  routing gets up to 24 iterations.

Flow
----

.. code-block:: text

   post_cts: u_fill/clk at 361.8 ps with 3 delay buffers, registers at 529.0 ps (view 167.2)
   post_cts: top registers' mean 488.6 ps with 3 delay buffers at the root, 397.0 ps before
   post_cts: after repair, slow setup 15.1 ps (tns 0.0), hold 48.7 ps
   post_cts: after repair, fast setup 205.3 ps (tns 0.0), hold 30.0 ps
   band drivers: 227 buffers sized up, 315 were strong enough, 0 other drivers   (placement)
   Total wire overflow:   7297                                                   (CUGR)
   [INFO DRT-0199]   Number of violations = 103.                                  (iterations 13 to 24)
   eco: before, slow setup -84.8 ps (tns -889.2), hold 27.9 ps
   eco: after 340 swaps, slow setup -34.8 ps (tns -37.8), hold 27.9 ps

The router's violations stopped falling at 103 from the 13th iteration: 31 at
the spine edges of ``u_bank0`` and ``u_bank2`` as before, and 72 at the south
edge under ``u_fill`` (M6 shorts and V6 cut spacing). There a return net came
down M7 on the track next to its pin's, because another net held the pin's
track just above ``u_fill``, and stepped across on M6 inside ``u_fill``'s
bottom row (``uop0_data[1]``: M7 at x 155.408 um down to y 1.296 um, M6 to
155.344 um, the pin's track). The run before left 2 there.

A trial re-route of the leftover nets of the run before (18 nets' wires
destroyed on its routed database, then ``detailed_route``) started over the
whole design: 94 violations at 60% of its first iteration after 10 minutes.
It was stopped.

Sign-off, partial
-----------------

``signoff run signoff/klamath_uoc.toml --only
slack,electrical,ir,routing,lvs,clocks,placement,grid,power,crossings,structure``
on this layout (DRC, bench, coverage and mutants left out):

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.02567 ns, fill_data[233] to u_fill/fill_data[233]; 1 of 4737 endpoints miss
                      fail hold/shift/FF: -0.03248 ns, rst_n to u_reset.trunk_n$_DFF_P_/D; 2 of 4733 endpoints miss
   OPEN  electrical   fail slew/func/SS: 3 pins over; worst place10150/A 0.3769 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 62.148 ps (at most 60), u_return0.uop_data[153]$_DFF_P_/CLK; 9 of 1104 pins over
   OPEN  ir           fail drop/VDD: 3.2276 % (at most 2), 22.6 mV at input382 (374.544, 153.63)
                      fail drop/VSS: 2.6647 % (at most 2), 18.7 mV at wire11766 (238.734, 153.9)
   OPEN  lvs          fail shorts: 3 shorts
   OPEN  routing      Short/M6 75, Metal_Spacing/M6 11, Lef58CutSpacingTable/V6 17
   PASS  placement, structure, crossings, grid, power

What each figure led to:

* Setup: the fill port's other inputs of ``u_fill`` now have 6 to 10 ps
  (``fill_valid`` +6.2 ps). ``fill_data[233]``'s crossing net runs along the
  band on M4 in pieces of about 4 um with steps down to M3 and M2 between
  them (CUGR's layer assignment), 41 fF, and the buffer after it sees 377 ps
  of slew. The same kind of net gives the other two slew misses.
  ``u_fill``'s registers came 19 ps later than before on the routed top,
  not 30; its outputs keep 37 ps (the bank kills into ``u_bank1``).
* Shift hold: the functional SDC gave ``rst_n`` no input delay, so the flow
  saw no hold check on the reset bypass at all. The flow's copy of that SDC
  now takes the shift SDC's hold budget for ``rst_n`` (commit 5678182).
* IR drop: running the band's M6 pair on did not move it. The rows reach the
  pair through M5 straps only, and the worst points lie halfway between the
  strip's M5 pairs, among the fill port's buffers, and 10 um past the
  crossing's last M5 pair. Extra M5 pairs went there (commit 6a65280).
* Clock slew: the leaf holds 18 registers of ``u_return0`` over 40 um of the
  south spine. Leaf clusters are now at most 25 um (commit 28f0f73).

Build at commit 28f0f73, stopped at the clock tree
--------------------------------------------------

With the extra M5 pairs and the 25 um leaf clusters, the top was built again
from the floorplan. Global placement put 24 lookup registers into the west
end's port buffer rows (none in the builds before):

.. code-block:: text

   west end's rows after placement: BUF 340, SDFH 24, TAPCELL 48
   band drivers: 170 buffers sized up, 363 were strong enough, 12 other drivers: u_lookup.laddr0[46] ...
   post_cts: before repair, slow setup -402.2 ps (tns -19631.8), hold -110.3 ps
   [ERROR DPL-0036] Detailed placement failed.        (after hold repair, hold buffers in the west end's rows)

Logic that lands in those rows now goes to the nearest other free area
(commit c5b2355); on this build's resized placement that moved the 24
registers.
