Release 1.2: the top's clock balance by whole tree levels
=========================================================

The release 1.2 top of run 20261224-release-1.2 failed ``make
check-clock-balance`` at SS (``u_bank2`` +11.3 ps and ``u_fill`` +10.8 ps
from their aims, against 10 ps). This run finds the cause on that routed top,
changes the top's ECO (commit d152fd5), runs the top again from its ECO stage
on the same routed database, and signs it off. What is below was run or read;
where a result is missing it says so.

The cause
---------

A probe session on the top's routed database with its extraction (the ECO's
own start; the probe's script is not kept in the tree) read the port delays' reference register, chosen by ``at_mean_arrival``
as the register nearest the mean clock arrival, as
``u_csr.u_evicts.count[13]``, behind ``clkbuf_1_1_0_clk``. The three swaps
that the balance took back (``delaybuf_5_clk``, ``clkbuf_1_0_0_clk``,
``delaybuf_4_clk``) all lie on the other branch, ``clkbuf_1_0_0_clk``'s, which
clocks the lookup registers. Swapped to RVT together they clocked
``u_lookup.ppage0[39]`` 9.3 ps later at FF while the reference register did
not move, so hold at FF on the lookup inputs went from +2.1 to -7.0 ps:

.. code-block:: text

   u_lookup.ppage0[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  305.28  307.33    2.05 (MET)      before
   u_lookup.ppage0[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  314.28  307.29   -6.99 (VIOLATED) after the three swaps

The same session swapped each level of the top's tree (the cells at one depth
below ``top_clock_root``) to RVT on its own and read:

.. code-block:: text

   BASE offsets u_bank0 25.5 u_bank1 24.5 u_bank2 35.1 u_bank3 33.2 u_fill 32.3 hold 2.1 setup 45.2
   LEVEL 0 swap 1: offsets u_bank0 17.7 u_bank1 16.7 u_bank2 27.3 u_bank3 25.4 u_fill 24.4 hold 1.7 setup 39.4
   LEVEL 1 swap 2: offsets u_bank0 13.4 u_bank1 12.4 u_bank2 23.1 u_bank3 21.1 u_fill 20.2 hold 1.1 setup 34.2
   LEVEL 2 swap 3: offsets u_bank0 17.4 u_bank1 16.5 u_bank2 27.1 u_bank3 25.2 u_fill 24.2 hold 2.1 setup 37.9
   LEVEL 3 swap 5: offsets u_bank0 16.7 u_bank1 15.7 u_bank2 26.4 u_bank3 24.4 u_fill 23.5 hold 2.7 setup 37.2

A whole level moves every register of the top, the reference register with
them, so hold at FF stays within 1 ps, while one level brings every partition
8 to 12 ps nearer its aim.

The change
----------

The ECO's balance (``flow/klamath_uoc/eco.tcl``) offers the top's tree as
whole levels: a level is one move only where every pin that the top's tree
clocks (1,046) is clocked through it and all its buffers are LVT. Levels 0 to
3 qualify. A partition's leaf and delay buffers stay single moves, either way.
The greedy choice, the timed effects and the undo rule are unchanged.

The top again from its ECO
--------------------------

``make finish-klamath_uoc`` in the folder of run 20261224-release-1.2 (the
top's stages up to detailed routing are unchanged, so only the ECO and the
final stage ran, 2 and 5 minutes):

.. code-block:: text

   eco: u_bank0 registers +25.5 ps from their aim at SS
   eco: u_bank2 registers +35.1 ps from their aim at SS
   eco: 15 moves of 22 clock buffers may change flavor for the balance (1046 pins under the top's tree)
   eco: 10 clock buffers change flavor for the balance (top tree level 1, top tree level 3, top tree level 2), largest offset 6.1 ps: u_bank0 -3.6, u_bank1 -4.6, u_bank2 +6.1, u_bank3 +4.1, u_fill +3.2
   eco: after the balance, slow setup 13.7 ps (tns 0.0), hold 10.7 ps
   eco: after the balance, fast setup 215.7 ps (tns 0.0), hold 1.8 ps
   eco: after 9 margin swaps, slow setup 34.7 ps (tns 0.0), hold 10.7 ps
   eco: after 2 hold swaps, fast setup 215.7 ps (tns 0.0), hold 6.5 ps

Delaying the whole top took setup at SS on the views from 45.2 to 13.7 ps
(paths from the top's registers into the partitions); the margin swaps
brought it back to 34.7 ps. ``make handoff`` and ``make views`` wrote the
top's views, committed with the ECO at d152fd5.

Sign-off
--------

``signoff run`` of the top with ``--record`` at commit d152fd5 (``-j 14``),
on the partitions' runs of run 20261224-release-1.2:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 60 s
   PASS  clocks       16 of 16 items passed, 205 s
   PASS  drc          3 of 3 items passed, 1366 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS klamath_uoc: 30 passed; not applicable: frozen, antenna, faults, record
   setup_slack_ns=0.029555 hold_slack_ns=0.011122 power_mw=148.861 cell_area_um2=2099.9 synth_cells=5447

The record was committed at f5d0021, and ``signoff run --release`` at that
commit (``-j 10``, a folder of its own) passed against it:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults

The partitions' ``--release`` runs of run 20261224-release-1.2 stand, since
none of their inputs changed. Against the top of run
20261224-release-1.2: setup +29.6 ps against +39.9, hold at FF +11.1 against
+10.8 ps, the same cell area (flavor swaps only), 148.86 mW against 148.87,
port registers' skew at SS 20.5 ps, clock slew at TT 32.7 ps (at most 60),
IR drop 1.60% on VDD and 1.46% on VSS. The layout picture drawn again from
this GDS by ``make picture-gds`` is byte for byte the committed one, since
no wire moved.

``make check-own`` on these layouts (``CHECK_THREADS=4``, 8 minutes):

.. code-block:: text

   XPROP PASS
   CROSSING PASS
   SCAN PASS (every level)
   FLAT func  SS setup WNS     22.5 TNS        0.0  hold WNS     20.1 TNS        0.0  (ps), 0 drivers unannotated
   FLAT func  FF setup WNS    234.8 TNS        0.0  hold WNS     10.6 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift SS setup WNS    616.5 TNS        0.0  hold WNS     20.1 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift FF setup WNS    934.4 TNS        0.0  hold WNS     10.6 TNS        0.0  (ps), 0 drivers unannotated
   CLOCK func SS u_bank0 registers -8.3 ps after the top's, aim +0.0, off by -8.3
   CLOCK func SS u_bank1 registers -9.3 ps after the top's, aim +0.0, off by -9.3
   CLOCK func SS u_bank2 registers +1.7 ps after the top's, aim +0.0, off by +1.7
   CLOCK func SS u_bank3 registers -0.3 ps after the top's, aim +0.0, off by -0.3
   CLOCK func SS u_fill registers +61.2 ps after the top's, aim +60.0, off by +1.2
   check_floorplan: uoc_bank, 26 passed, 0 failed
   check_floorplan: uoc_fill, 22 passed, 0 failed
   check_floorplan: klamath_uoc, 38 passed, 0 failed
   VT PASS (every level)

Every check passed. The clock balance passes with 0.7 ps to spare on
``u_bank1``: flat timing put the banks 3.7 to 4.7 ps earlier than the ECO's
offsets, which take each partition's registers from its view. At FF the
banks stand 26.7 to 45.4 ps after the top's registers and ``u_fill`` 7.6 ps
after its aim, since the balance aims at SS only; flat hold at FF passes
(+10.6 ps).

``make signoff`` from an empty build folder
-------------------------------------------

A fresh clone at commit f5d0021 (the views and the record of the top above),
with ``build/`` a link to an empty folder, ran ``make -j2 signoff
SIGNOFF_JOBS=5 SIGNOFF_JOBS_klamath_uoc=12`` (23:03 to 02:56 UTC, 232.6
minutes): both partitions from synthesis to GDS, their sign-offs beside the
top's flow from synthesis to GDS, ``make handoff``, the top's sign-off and
``make check-own``, in one call:

.. code-block:: text

   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: 10 clock buffers change flavor for the balance (top tree level 1, top tree level 3, top tree level 2), largest offset 6.1 ps: u_bank0 -3.6, u_bank1 -4.6, u_bank2 +6.1, u_bank3 +4.1, u_fill +3.2
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults
   CLOCK func SS u_bank1 registers -9.3 ps after the top's, aim +0.0, off by -9.3
   FLAT func  FF setup WNS    234.8 TNS        0.0  hold WNS     10.6 TNS        0.0  (ps), 0 drivers unannotated
   STATUS 0

Every level's figures equal those above and those of run
20261224-release-1.2 for the partitions (setup, hold, cell area, power and
cells at synthesis, read from each ``report.json``); the top's ``rebuilt``
check found the committed views equal to the fresh hand-off, and its
``record`` check the figures equal to the record. Every check of ``make
check-own`` passed with the same figures as above.

Then ``signoff run --release`` of each level in the same clone, each into a
folder of its own (03:00 to 03:43):

.. code-block:: text

   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults
