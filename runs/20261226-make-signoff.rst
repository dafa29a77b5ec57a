Every level from an empty build folder with the case reset_no_walk
=================================================================

Commit 585e089 adds the bench case ``reset_no_walk`` (``tests/cases``, run by
the bench's ``cases`` run): a lookup of two banks, one a slot, in every cycle
across a reset of ``rst_n`` and for 120 cycles after it, first banks 0 and 1,
then 2 and 3, where the reference model fails a forced miss while no write or
page-walk step is outstanding. No RTL and no flow input changed. What is
below was run or read; where a result is missing it says so.

The case against a fault
------------------------

In a copy of the tree with ``walk_active`` reset to 1 in ``uoc_bank``
(``signoff run signoff/klamath_uoc.toml --only bench``):

.. code-block:: text

   fail run/test=cases: BENCH FAIL: edge 661: slot 0 lookup 000001a00000 page 000000d000 sampled at edge 656: forced miss in bank 0 with no write or walk step outstanding, after: case tests/cases/reset_no_walk.txt

The same copy with the case taken out of ``tests/cases/index.txt`` passed all
twelve runs (bench 16 of 16 items). Without the fault all twelve runs pass.

CI
--

From a fresh clone at commit 585e089 with an empty HOME and ``CI_JOBS=6``:
18 of 18 steps passed in 12.6 minutes. Its function runs gave mutants of
``klamath_uoc`` 27 of 30 and 18 of 20 in control, ``uoc_bank`` and
``uoc_fill`` 29 of 30 and 20 of 20.

make signoff
------------

A fresh clone at commit 585e089 with ``build/`` a link to an empty folder ran
``make -j2 signoff SIGNOFF_JOBS=5 SIGNOFF_JOBS_klamath_uoc=12`` (00:52 to 03:47
UTC): every level from synthesis to GDS, the hand-off views, sign-off at every
level and ``make check-own``.

.. code-block:: text

   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults
   status 0 after 175 min

Sign-off's figures equal those of run 20261224-release-1.2-clock-balance:

.. code-block:: text

   uoc_bank    synth_cells=13216 cell_area_um2=3227 power_mw=32.234 setup_slack_ns=0.01258 hold_slack_ns=0.013859
   uoc_fill    synth_cells=8215 cell_area_um2=1583.1 power_mw=9.7369 setup_slack_ns=0.006662 hold_slack_ns=0.003654
   klamath_uoc synth_cells=5447 cell_area_um2=2099.9 power_mw=148.86 setup_slack_ns=0.029555 hold_slack_ns=0.011122

``make check-own`` passed every check with the figures of that run:

.. code-block:: text

   XPROP PASS
   CROSSING PASS
   FLAT func  SS setup WNS     22.5 TNS        0.0  hold WNS     20.1 TNS        0.0  (ps), 0 drivers unannotated
   FLAT func  FF setup WNS    234.8 TNS        0.0  hold WNS     10.6 TNS        0.0  (ps), 0 drivers unannotated
   CLOCK func SS u_bank0 registers -8.3 ps after the top's, aim +0.0, off by -8.3
   CLOCK func SS u_bank1 registers -9.3 ps after the top's, aim +0.0, off by -9.3
   CLOCK func SS u_bank2 registers +1.7 ps after the top's, aim +0.0, off by +1.7
   CLOCK func SS u_bank3 registers -0.3 ps after the top's, aim +0.0, off by -0.3
   CLOCK func SS u_fill registers +61.2 ps after the top's, aim +60.0, off by +1.2
   check_floorplan: klamath_uoc, 38 passed, 0 failed

The top's mutant check caught 27 of 30 and 18 of 20 in control, where run
20261224-release-1.2-clock-balance had 26 of 30. The draw is the same; the
difference is mutant 12, inclusion SRAM 1's chip enable stuck at 1
(``rtl/uoc_sram_256x32.sv`` line 16), which sign-off set aside in this run
and in the CI run above, as a change to a RAM's pins while idle, and which
stayed a survivor in the earlier run. A rerun of the top's mutant check at commit c7bad5b, before the case, on
a machine busy with two flows, also left it a survivor:

.. code-block:: text

   rerun at c7bad5b:  12,all,survived,,rtl/uoc_sram_256x32.sv:16: u_fill.u_incl.u_incl1.chip_enable stuck at 1 at pin ce_in of u_fill.u_incl.u_incl1.u_macro
   this run:          12,all,set aside,,rtl/uoc_sram_256x32.sv:16: u_fill.u_incl.u_incl1.chip_enable stuck at 1 at pin ce_in of u_fill.u_incl.u_incl1.u_macro

Neither run caught that mutant; only the verdict of sign-off's analysis
differs. Sign-off's help says that this analysis may not finish on a large
design and then leaves the mutant a survivor; that is taken here as the cause,
and was not shown.

Release runs
------------

``signoff run --release`` of each level on these layouts, each into a folder
of its own:

.. code-block:: text

   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults

The three release runs ran side by side (4, 4 and 7 jobs). In the top's,
mutant 12 was again a survivor (26 of 30, 18 of 20 in control), where the
``make signoff`` run before it had set it aside:

.. code-block:: text

   12,all,survived,,rtl/uoc_sram_256x32.sv:16: u_fill.u_incl.u_incl1.chip_enable stuck at 1 at pin ce_in of u_fill.u_incl.u_incl1.u_macro
