Top on the rebuilt fill partition
=================================

``klamath_uoc`` rebuilt from synthesis on the views of the
signed-off ``uoc_bank`` (run 20261220-uoc_bank-route) and of the rebuilt
``uoc_fill`` (run 20261221-uoc_fill-port-compare), with the fixes of run
20261221-klamath_uoc-ports, the repeater placement that counts wires through
the band, and hold swaps in the ECO stage (none were needed: hold at FF was
10.7 ps before them, against the stage's 5 ps). Synthesis to routing ran at
commit bff9d07; the ECO stage, the only one that commit aa0d4ca changed, ran
again there and wrote the same database, so the layout is that of aa0d4ca.

Flow
----

.. code-block:: text

   free space: moved 2533 cells, 13 of them buffers in a free area whose wires the band shortens
   post_cts: after repair, slow setup -1.6 ps (tns -1.7), hold 44.7 ps
   post_cts: after repair, fast setup 195.0 ps (tns 0.0), hold 29.8 ps
   Total wire overflow:   6896
   worst slack max -20.78                        (global route: snoop_page to u_fill)
   [INFO DRT-0199]   Number of violations = 32.  (iteration 11, from 3,154 at iteration 0)
   eco: before, slow setup -97.7 ps (tns -6775.9), hold 20.7 ps
   eco: after 1064 swaps, slow setup -41.5 ps (tns -234.9), hold 20.7 ps
   eco: after 0 hold swaps, fast setup 208.0 ps (tns 0.0), hold 10.7 ps
   Percentage drop  : 1.91 %   (VDD, the flow's own analysis)
   Percentage drop  : 2.17 %   (VSS)

* Setup after the tree went from -66.6 ps to -1.6 ps with the held fill's
  compare inside ``u_fill`` on registers.
* On the extracted layout, 17 endpoints fail at SS, all inputs of
  ``u_fill`` fed from the fill port or the eviction port: 11 ``fill_data``
  bits, ``fill_valid``, two ``fill_ppage`` bits, ``fill_icidx``, ``fill_next``
  and ``evict_valid``. The worst, ``fill_data[172]`` at -41.5 ps, runs through
  two repeaters in the strip, a port buffer (BUFx3) that drives 39 fF with
  132 ps of slew, and a 152 ps stage across the band:

  .. code-block:: text

        7.7   48.7   24.8 1148.5 v fill_data[172] (in)
        2.9   12.4   30.4 1178.9 v wire13238/Y (BUFx6f_ASAP7_75t_L)
        2.6   10.0   21.7 1200.6 v wire13237/Y (BUFx6f_ASAP7_75t_L)
       39.0  132.0   30.3 1230.8 v input165/Y (BUFx3_ASAP7_75t_L)
       21.9   24.6  152.5 1383.3 v wire12571/Y (BUFx12f_ASAP7_75t_L)
        3.0   20.2  103.1 1486.5 v wire12570/Y (BUFx10_ASAP7_75t_L)
        4.5   19.7   30.3 1516.8 v place10900/Y (BUFx3_ASAP7_75t_L)

  The fill bus crosses 130 um of the band, where the plan allows no cells, on
  M4 and M3, which global routing chooses. CUGR's routes came out the same,
  to the overflow (7,324) and the slack (-57.9 ps), with the router's
  resistance-aware option and with region adjustments that took 60% of M3 in
  the south spine and 50% of M4 in the band, in trials on the first GDS's
  database after the tree. The repeaters are sized on the placement estimate, which
  reads these stages as met.
* Routing: 32 violations left, 29 of them M6 shorts and spacing at the spine
  edges of ``u_bank0`` and ``u_bank2`` (wires that run up to 0.41 um into the
  bank's edge, against its obstruction and supply pins) and two at
  ``u_fill``'s southeast corner. The route before this one left 3, all of the
  first kind. A trial that took the wires off the two nets of that route and
  ran the router again on the routed database started over the whole design
  (161 violations after its first pass, 13 minutes) and was stopped.
* Slew: 92 pins over 320 ps on the flow's extraction, among them the return
  ports ``uop1_data[248]`` to ``[253]`` (up to 530 ps), which lie east of
  ``u_fill``, over the 2.7 um channel to ``u_bank3``.
* Hold: no miss at SS or FF on the flow's extraction.

Own checks
----------

``make -k check-own CHECK_SIGNOFF=build/none`` on every level's final
database and extraction from the flow:

.. code-block:: text

   XPROP PASS
   SCAN PASS   (uoc_bank, uoc_fill and klamath_uoc, every chain)
   FLAT func  SS setup WNS    -54.6 TNS    -3812.0  hold WNS      4.1 TNS        0.0  (ps), 0 drivers unannotated
   FLAT func  FF setup WNS    167.4 TNS        0.0  hold WNS      2.2 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift SS setup WNS    496.2 TNS        0.0  hold WNS     13.2 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift FF setup WNS    869.9 TNS        0.0  hold WNS      2.2 TNS        0.0  (ps), 0 drivers unannotated
   VT PASS     (SLVT 0% at every level)

The flat func SS misses are the fill port's paths to ``u_fill``'s F1 and
skid registers and to their clock gates' enables (``fill_data[172]`` to
``u_fill/u_path.u_f1.q[172]`` -54.6 ps). 2,068 drivers have no parasitics,
all of them on nets with no load, which the script now leaves out of its
count. That count was seen to fail on a bad input: with one net of six loads
taken out of the FF extraction of the top's first GDS (sign-off's copy of run 20261220-klamath_uoc-final), the script reported
``2066 drivers without parasitics, 2065 of them with no load`` and
``1 drivers unannotated``, and ``FLAT FAIL``.

Sign-off
--------

``make signoff-klamath_uoc`` with the SDCs of commit aff3e20 (the layout's
flow ran with those of aa0d4ca, which left the partitions' scan ports chains 0
to 19 without budgets; a first sign-off run on them failed ``constrained`` on
those 40 ports and was stopped):

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.03954 ns, fill_data[172] to u_fill/fill_data[172]; 12 of 4737 endpoints miss
                      fail hold/shift/FF: -0.023726 ns, rst_n to u_reset.trunk_n$_DFF_P_/D; 2 of 4733 endpoints miss
   OPEN  electrical   fail slew/func/SS: 92 pins over; worst uop1_data[248] 0.5304 ns (at most 0.32)
   OPEN  lvs          fail shorts: 4 shorts: VDD to req_ppage[1] to req_ppage[99], VSS to net11406 to net11507 to res_data[178], ...
   OPEN  ir           fail drop/VDD: 3.3734 % (at most 2), 23.6 mV at place10868 (366.444, 154.17)
                      fail drop/VSS: 2.5967 % (at most 2), 18.2 mV at wire11829 (238.734, 153.9)
   OPEN  routing      Metal_Spacing/M4: 3, Metal_Spacing/M6: 6, Short/M6: 23
   OPEN  drc          M6.AUX.3: 10, M6.S.2: 4
   FAIL  levels       fail uoc_bank: build/signoff/uoc_bank/report.json says PASS, but changed since: rtl/uoc_fill_path.sv
   PASS  mutants      26 of 30 caught; control 18 of 20
   PASS  coverage     lines 99.5%, branches 99.0%
   SIGNOFF FAIL klamath_uoc (not signed off): 20 passed; failed: structure, crossings, levels;
                open: routing, ir, drc, lvs, slack, electrical, record

``structure`` and ``crossings`` failed only on their pending rows, which no
longer had a miss (the 42 ignored AHB-Lite inputs are listed, and chain 23's
ports are on ``hclk``), and the rows were removed. Functional hold reads
+0.3 ps at FF. The band's M6 pair brought the drop from 7.32% to 3.37%; what
is left lies at the ends of the band's row islands, west of the pair's first
M7 strap under the strip and east of its last one at the crossing.

``levels`` failed because ``uoc_bank``'s sign-off result was older than the
RTL change in ``uoc_fill``, which the bank's bench reaches through the top.
``make signoff-uoc_bank SIGNOFF_JOBS=8`` on the unchanged bank layout then
gave SIGNOFF PASS (28 checks, the record check's 19 items within their bounds),
and ``signoff run signoff/klamath_uoc.toml --only levels`` passed (2 of 2).
