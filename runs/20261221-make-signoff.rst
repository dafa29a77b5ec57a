make signoff from a fresh clone
===============================

``make signoff`` rebuilds every level from its committed files into an empty
build folder and runs ``signoff`` at every level and the project's own checks
(``make check-own``). It was run in a fresh clone of the repository with
``build/`` a link to an empty folder, on 4 flow threads a level and
``SIGNOFF_JOBS=4``, as ``make -j2 signoff``, so that the two partitions are
built side by side.

First attempt, commit 7ef6a69
-----------------------------

Synthesis, floorplan, placement, clock tree and global routing of both
partitions ran. Both route stages then stopped:

.. code-block:: text

   read_db .../build/flow/uoc_fill/results/asap7/uoc_fill/base/5_2_route.odb
   [ERROR ORD-0007] .../uoc_fill/base/5_2_route.odb does not exist.
   Error: fillcell.tcl, 16 ORD-0007
   make[1]: *** [flow/flow.mk:53: route-uoc_fill] Error 1
   [ERROR ORD-0007] .../uoc_bank/base/5_2_route.odb does not exist.
   make[1]: *** [flow/flow.mk:53: route-uoc_bank] Error 1
   make: *** [Makefile:24: finish] Error 2

The route stage hands ORFS its targets ``do-5_2_route do-5_3_fillcell`` in
one make command. Under ``make -j2`` that make took the jobserver and started
the fill-cell step beside detailed routing, before the routed database
existed; detailed routing itself went on to write it (``uoc_bank``: 50
minutes). The build folder's runs had used a plain ``make``. The flow now runs
a stage's targets with ``-j1`` (commit 11b74fb), which leaves every stage's
inputs as they were, so no stage is redone for it.

Attempts that completed it
--------------------------

The same clone was then moved forward to the commits named below and
``make -j2 signoff`` started again each time. A stage is redone when the
content of its inputs changes, so each attempt kept the stages whose inputs
were the same and redid the rest. The partitions' inputs did not change after
commit 7ef6a69: both were built from an empty folder to GDS by these runs
(their routing by the second attempt), and their netlists equal those of the
signed-off layouts of runs 20261220-uoc_bank-route and
20261221-uoc_fill-port-compare byte for byte.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - What ran
     - How it ended
   * - 2
     - 11b74fb, then 5678182, 6a65280 and 28f0f73 (top files only)
     - both partitions' routing, ECO, GDS and views (route 50 minutes for
       ``uoc_bank``); the top from synthesis
     - stopped by hand at the top's clock tree, where the same inputs had
       failed in the build folder (DPL-0036, run 20261221-klamath_uoc-band)
   * - 3
     - c5b2355
     - the top from placement to routing (2 router violations)
     - failed in the top's ECO stage: OpenSTA crashed (signal 11) reading a
       path after a hold swap
   * - 4
     - 6e23d59
     - the top's ECO (3 hold swaps) and GDS, side by side with both
       partitions' sign-off, then the top's sign-off and ``make check-own``
     - ran to the end; the target failed, on the top's sign-off and the flat timing check (``make: *** [Makefile:39: signoff] Error 1``)

The layouts that the last attempt signed off are those of commit c5b2355; its
one later change is the top's ECO stage, which is what ran at 6e23d59.

Results of the last attempt
---------------------------

Both partitions' sign-off runs and the top's ran in the clone's
``build/signoff``, with ``SIGNOFF_JOBS=4``:

.. code-block:: text

   SIGNOFF PASS uoc_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS uoc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   OPEN  electrical   fail slew/func/SS: 2 pins over; worst wire12934/A 0.352 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.031758 ns, fill_valid to u_fill/fill_valid; 3 of 4737 endpoints miss
   OPEN  lvs          fail shorts: 1 shorts: VSS to net10724
   OPEN  routing      fail rules/Short/M6: 2 (VSS and net10724, u_bank0 and net10724 at 150.755 203.344 um)
   FAIL  clocks       fail slew/func/TT: 71.613 ps (at most 60), u_return0.uop_data[112]$_DFF_P_/CLK; 51 of 1104 pins over
   OPEN  ir           fail drop/VDD: 2.4949 % (at most 2), 17.5 mV at place11303 (366.768, 159.03)
   PASS  mutants      2 of 2 items passed, 2941 s
   OPEN  drc          fail rule/M6.S.2: 4 of 'Min. horizontal spacing between M6 : 40nm' at (150.93, 44.37) ...
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL klamath_uoc (not signed off): 22 passed; failed: clocks; open: routing, ir, drc, lvs, slack,
                electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top's other figures: hold +1.2 ps at FF in both modes, +14.9 ps at SS;
coverage 99.5% of lines and 99.0% of branches; mutants 26 of 30 and 18 of 20
in control; DRC took 4,243 s. The clone's ``signoff/pending``
was that of commit 7ef6a69, so ``clocks``, which had no row then, counts as
failed; it has a row now.

``make check-own``:

.. code-block:: text

   XPROP 251 clk samples, 155 hclk samples, 0 unknown
   XPROP PASS
   SCAN PASS   (klamath_uoc: chains 20 to 23; uoc_bank and uoc_fill: chains 0 to 3)
   FLAT func  SS setup WNS    -75.7 TNS    -3234.7  hold WNS     12.3 TNS        0.0  (ps), 0 drivers unannotated
   FLAT FAIL
   FLAT func  FF setup WNS    129.4 TNS        0.0  hold WNS      2.2 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift SS setup WNS    540.9 TNS        0.0  hold WNS     23.6 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift FF setup WNS    893.3 TNS        0.0  hold WNS      2.2 TNS        0.0  (ps), 0 drivers unannotated
   vt share: 20709 standard cells ..., SLVT 0.00% against at most 25%   (uoc_bank; uoc_fill and the top 0.00% too)

Flat timing's func SS misses lie on the fill port into ``u_fill``'s F1 and
skid registers and their clock gates' enables (``fill_valid`` to
``u_path.u_skid.u_gate.u_icg`` -75.7 ps), where sign-off reads the top with
``u_fill``'s view at -31.8 ps.

The same layouts, built in the build folder from the same commits, gave the
same netlists at every level, and a partial sign-off of the top there gave the
same figures; the layout picture ``doc/img/klamath_uoc.png`` is of that build.

