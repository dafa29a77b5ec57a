Closure build of every level
============================

Every level was built again in the main build folder from commit 3320475
onwards, with the changes of the closure plan: the banks' ports over 100 um
of the spine edge with a free track beside each strap, a 10 ps hold margin
in both partitions, ``u_fill`` centred in the south spine, repeater islands
in the band, split clock gates, partition views timed as the top sees them
(run 20261221-views-against-flat), a clock balance on the views' register
latency, and the top's M7 pairs moved off the banks' port edges. Each build
below decided something. Stage hashes now cover the scripts that a stage's
scripts source, so the first build after that change reran every stage.

uoc_fill
--------

Rebuilt from the tree with the 10 ps hold margin, then its views with the new
writer. The hold repair after the tree reached +9.1 ps at FF on the
placement estimate, and the routed layout +6.3 ps.

.. code-block:: text

   eco: before, slow setup 9.8 ps (tns 0.0), hold 21.3 ps
   eco: before, fast setup 171.1 ps (tns 0.0), hold 6.3 ps
   SIGNOFF PASS uoc_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off at SS reads +8.4 ps of setup, at FF +6.3 ps of hold (from +2.2), and
the cell area grew from 1,594.3 to 1,641.8 um2. The run was recorded with
``--record``.

uoc_bank, first build
---------------------

Rebuilt from the floorplan with the wider port window and the hold margin.
The router finished with no violation after its 4th iteration. Sign-off
failed on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 13 pins over; worst place5471/A 0.3832 ns (at most 0.32)

The worst net, ``head_data[211]``, is driven by an OR4x1 and reaches three
buffers up to 75 um apart across the logic column. The resizer had met the
limit on the placement estimate. The bank now repairs slew with a 20 ps
margin (``SLEW_MARGIN``), and was built again from placement. The ECO stage
of every level also swaps the driver of a net with a slew violation from RVT
to LVT, which would not have served here, since the driver was LVT already.

Top, first build
----------------

Built on the first bank build and on views of the old kind, and stopped in
detailed routing after its 5th iteration, with 114 violations. 45 of them
were M6 shorts inside the port edges of ``u_bank0`` and ``u_bank2``, between
a return net's wire and the bank's strap ends, 5 at ``u_bank1`` and 2 at
``u_bank3``, and 61 under ``u_fill`` on the return's M7 and V6, which the
trials cleared by the 10th iteration. The new port window had taken the
count at the west banks' edges from 61 to 45 at the same iteration (trial 2
of run 20261221-klamath_uoc-islands).

.. code-block:: text

   violation type: Short
     srcs: net:VDD net:res_data\[180\]
     bbox = (150.4530, 192.0000) - (150.9300, 192.0320) on Layer M6

The top's M7 pairs stood 2.0 um from the west banks' port edges and 7.1 and
9.5 um from the east banks'. They now start at x 4.288 um, 4.5 um or more from
every bank's port edge.

Top, second build
-----------------

Built on the views of the new kind, and stopped after the tree. The views
showed what the old ones had hidden:

.. code-block:: text

   post_cts: u_fill/clk at 304.6 ps with 1 delay buffers, registers at 518.6 ps (view 214.0)
   post_cts: before repair, slow setup -245.0 ps (tns -43761.4), hold -21.5 ps
   post_cts: after repair, slow setup -82.4 ps (tns -2730.3), hold 22.9 ps

After repair the inputs of ``u_fill`` from the north and east ports missed by
up to 82.4 ps (``evict_valid``, ``fill_valid``, ``fill_data``, ``snoop_valid``),
and its outputs had 41.7 ps or more (``kill_paddr`` into ``u_bank1``). With the
old views, ``u_fill``'s registers had stood 48 ps later than aimed, which had
given its inputs that much. ``u_fill`` is now clocked 40 ps after the others.

Top, third build
----------------

The second build again from the tree, with ``u_fill`` clocked 40 ps late, at
commit ec2f8af (the ECO stage at 6eb25b1). The delay buffers' steps put
``u_fill``'s registers 56.6 ps after the top's mean on the placement
estimate.

.. code-block:: text

   post_cts: u_fill/clk at 368.5 ps with 3 delay buffers, registers at 582.4 ps (view 214.0)
   post_cts: after repair, slow setup -30.8 ps (tns -103.6), hold 22.9 ps
   post_cts: after repair, fast setup 209.6 ps (tns 0.0), hold 18.7 ps
   Total wire overflow:   10209                                                   (CUGR)
   eco: before, slow setup -14.6 ps (tns -14.6), hold 23.6 ps
   eco: u_bank0_clock_delay_0 to BUFx4_ASAP7_75t_L, u_bank0 registers now -3.9 ps
   eco: u_bank1_clock_delay_0 to BUFx4_ASAP7_75t_L, u_bank1 registers now -5.3 ps
   eco: u_fill registers +62.6 ps from the top registers' mean at SS

After the tree, the worst endpoint was ``u_bank3/scan_en``, which the flow
times with scan enable free and sign-off holds by case analysis in the
functional mode. The routed top's one setup miss, -14.6 ps at
``u_fill/evict_valid``, has no RVT cell on its path to swap. The ECO stage
moved ``u_bank0`` and ``u_bank1`` from 14.4 and 12.8 ps late to within 5.3
ps, and left ``u_fill``, whose correction toward the top's mean would have
made its inputs miss by more.

The router went from 4,521 violations to 93 after its 10th iteration and 23
after its 24th, against 28 for trial 2 and 2 for run 20261221-make-signoff.
21 of the 23 are at the port edges of ``u_bank0`` and ``u_bank2`` again, M6
shorts between a net's wire inside the bank's edge and the bank's strap
ends, and 2 at ``u_bank3``. Neither the wider port window, nor the free
track beside each strap, nor the M7 pairs moved off those edges cleared
them; each took a few off (61 to 45 at the 5th iteration, 40 to 32 at the
10th).

uoc_bank, second build
----------------------

Built again from placement with the 20 ps slew margin at commit dd398d6. The
router finished clean after its 4th iteration, and the flow's ECO read
-3.9 ps of hold at FF, on three paths from a port buffer straight into a
register whose gated clock arrives 21 ps after the port budget's reference
register. No cell on them can change flavor. An ECO that buffers such pins
(``HOLD_ECO_BUFFERS``) stopped on a pin without access point of an untouched
net (DRT-1231), as the tool notes warn, and on the second attempt rerouted
the whole bank (3,630 violations at 60% of the first iteration); it was
stopped for time, and the bank's layout is the one before it.

.. code-block:: text

   SIGNOFF FAIL uoc_bank (not signed off): 27 passed; failed: slack, record
   fail hold/func/FF: -0.003718 ns (at least 0), req_tag[26] to r_key[26]$_DFF_P_/D; 3 of 9459 endpoints miss

Setup +2.3 ps at SS, slew, DRC, LVS, routing, IR drop (0.34%) and the rest
pass. The two misses are rows of ``signoff/pending``.

Sign-off and own checks of the closure layouts
----------------------------------------------

The top's layout of the third build was signed off whole, and the project's
own checks ran on the three levels' final netlists and sign-off extraction.

.. code-block:: text

   SIGNOFF FAIL klamath_uoc (not signed off): 24 passed; failed: levels; open: routing, drc, lvs, slack, record
   fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (239.22, 98.43) in klamath_uoc, (150.93, 181.70) ...
   fail uoc_bank: no run of its own has judged this GDS

The DRC markers sit on the router's leftovers; the gap markers of the run
before are gone. ``levels`` fails because the bank's own run of this GDS
failed before its open rows were written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20261221-make-signoff
     - This run
   * - Top setup at SS (sign-off, views)
     - -31.8 ps on old views (-72.7 ps on new ones)
     - -12.9 ps, 1 endpoint (``evict_valid``)
   * - Top hold at FF
     - +1.2 ps
     - +9.2 ps
   * - Top clock slew at TT
     - 71.6 ps, 51 pins over 60
     - 31.1 ps
   * - Top slew at SS
     - 2 pins over 320 ps
     - 0 (worst 303.2 ps)
   * - Top IR drop, VDD and VSS
     - 2.49% and under 2%
     - 1.85% and 1.56%
   * - Top port registers' skew at SS
     - not read
     - 12.9 ps
   * - Router violations, LVS shorts
     - 2, 1
     - 23, 2
   * - Flat timing, func SS setup
     - -74.8 ps
     - -15.3 ps (TNS -314.9)
   * - Flat timing, hold at FF, func and shift
     - +1.2 and +2.2 ps
     - +3.9 and +6.3 ps

Scan shift passed on every chain of every level, the four-state reset check
passed, the SLVT share is 0% at every level, and the floorplan checks passed
at every level (36 at the top, among them the gaps between partitions).

The clock balance script read the banks' registers 29 to 32 ps before the
top's at SS and ``u_fill``'s 33 ps after, where the ECO stage had put the
banks within 8 ps on the views' register latency. That latency had the
partitions' 5% late derate in it (13 ps of the banks' 271.6 ps), so the
view writer now takes it without derates. The layouts were built before that
fix.

.. code-block:: text

   level                registers      min     mean      max
   top                       1046    486.1    503.4    516.3
   u_bank0                   4009    460.8    474.2    495.0
   u_fill                    2194    525.3    536.7    551.9
   CLOCK func SS register means 471.2 to 536.7 ps, boundary skew -69.0 ps (u_fill to u_bank2) to 41.1 ps (u_bank2 to return)
