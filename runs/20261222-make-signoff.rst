Make signoff from a fresh clone at the release commit
=====================================================

``make signoff`` at commit 3679733 (release 1.0), in a fresh clone of the
repository with ``build/`` a link to an empty folder. It rebuilt every level
from its committed files, from synthesis to GDS with the ECO stages, wrote the
hand-off views, ran ``signoff`` at every level and then ``make check-own``.
It was started as ``make -j2 signoff SIGNOFF_JOBS=5``, so that the two
partitions are built side by side, on the flow's default of 4 threads a level.
Afterwards ``signoff run --release`` ran at every level on the same layouts,
each into a folder of its own (``--out build/signoff_release/LEVEL``).

The clone's stage hashes differ from those of the main build folder only in
the checkout's path, which every stage hashes with its files (listed in the
README under Known weaknesses), so every stage ran.

Times
-----

From the stage stamps and the reports' dates in the clone's build folder
(UTC, 2026-12-22):

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ``uoc_bank``, synthesis to GDS
     - 01:54
     - 02:42 (detailed routing 35 minutes)
   * - ``uoc_fill``, synthesis to GDS
     - 01:54
     - 02:24
   * - both partitions' ``signoff run``, side by side with the views
     - 02:42
     - 02:52
   * - ``klamath_uoc``, synthesis to GDS, on the partitions' views
     - 02:48
     - 03:27
   * - ``make handoff``
     - 03:27
     - 03:31
   * - ``klamath_uoc`` ``signoff run`` (DRC 2,270 s, mutants 1,462 s)
     - 03:31
     - 04:09
   * - ``make check-own``
     - 04:09
     - 04:11

The whole target took 137 minutes (``real 137m27.787s``) and ended with
status 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults

The top's figures line:

.. code-block:: text

   figures: ... synth_cells=5271 die_area_um2=1.2177e+05 core_area_um2=1.2177e+05 cell_area_um2=2095.1
   wire_length_um=5.385e+05 power_mw=149.71 period_ns=1.25 setup_slack_ns=0.006295 hold_slack_ns=0.011786
   timed_endpoints=10713 exceptions=15 excepted_endpoints=287 max_delays_ns=1.25

``make check-own``:

.. code-block:: text

   XPROP PASS
   SCAN PASS   (uoc_bank chains 0 to 3, uoc_fill chains 0 to 3, klamath_uoc chains 20 to 23)
   FLAT func  SS setup WNS      3.8 TNS        0.0  hold WNS     25.8 TNS        0.0  (ps), 0 drivers unannotated
   FLAT func  FF setup WNS    222.7 TNS        0.0  hold WNS      3.9 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift SS setup WNS    592.1 TNS        0.0  hold WNS     32.0 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift FF setup WNS    923.4 TNS        0.0  hold WNS      6.3 TNS        0.0  (ps), 0 drivers unannotated
   CLOCK func SS register means 478.8 to 536.5 ps, boundary skew -59.9 ps (u_fill to u_bank1) to 58.4 ps (fill into u_fill)
   check_floorplan: uoc_bank, 26 passed, 0 failed
   check_floorplan: uoc_fill, 22 passed, 0 failed
   check_floorplan: klamath_uoc, 36 passed, 0 failed
   VT PASS     (SLVT 0.00% at every level)

Release bars
------------

.. code-block:: text

   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults

Against run 20261221-release
----------------------------

The layouts are the same as those of run 20261221-release, which were built
stage by stage in the main build folder:

* The flow's metrics files of all 16 steps that write one, from synthesis to
  the final report, equal those of the main build folder at every level, run
  times and memory left out.
* Sign-off's figures are equal at every level, 95 for each partition and 103
  for the top, except the RTL simulation's run time.
* ``make picture-gds`` on the clone's merged GDS writes a PNG equal byte for
  byte to the committed ``doc/img/klamath_uoc.png``.

So the README's table, which names run 20261221-release, holds for this run
too.

Hand-off read back, and its SDC one corner a session
----------------------------------------------------

The top's hand-off of this run was then read back in OpenSTA as integration
would read it (``make check-handoff``, ``scripts/handoff_readback.tcl``): the
top's netlist and SPEF, the kit's Liberty of the corner, the partitions'
handed-over views of the corner, and the mode's SDC. With the SDC as commit
3679733 writes it, one file a mode written with SS and FF loaded together,
``func`` read hold at FF 0.9 ps off sign-off's (10.9 against 11.8 ps) and
setup at FF 219.6 against 222.5 ps. The SDC procedure that resolves each
port budget takes the register nearest the mean clock arrival over the
corners loaded, so that session chose another reference register for the
core clock (``u_lookup.laddr1[41]`` in place of ``u_return1.uop_data[93]``,
which the budget report finds at FF alone).

Commit 0a69468 writes each mode's SDC once for each corner, in a session of
its own (``klamath_uoc.func.slow.sdc`` and so on). From a fresh clone at that
commit, ``make -j 6 handoff FLOW_BUILD=<this run's flow folder>`` wrote all
39 views in 88 s; the committed LEF and Liberty equal them byte for byte,
``signoff run --only rebuilt`` passed (4 of 4 items), and ``make
check-handoff`` gave, before the change of the next section:

.. code-block:: text

   READBACK func  SS setup     6.3 at u_fill, hold    28.6 at u_lookup.laddr1[5]$_DFF_P_ (ps), 0 drivers unannotated
   READBACK func  FF setup   222.5 at evict_ready, hold    11.8 at u_lookup.ppage0[6]$_DFF_P_ (ps), 0 drivers unannotated
   READBACK shift SS setup   592.1 at u_csr.read_data[12]$_SDFFCE_PN0P_, hold    53.8 at u_lookup.valid0$_SDFF_PN0_ (ps), 0 drivers unannotated
   READBACK shift FF setup   923.4 at u_csr.read_data[0]$_SDFFCE_PN0P_, hold    18.2 at u_fill (ps), 0 drivers unannotated

``func`` now equals sign-off at both corners. In ``shift``, sign-off's worst
hold paths are those of ``func`` (28.6 ps at SS, 11.8 ps at FF), and this
first read-back did not find them: it read hold 25.2 ps better at SS and
6.4 ps better at FF. The next section gives the cause.

The check was seen to fail on bad inputs: a hand-off with an SDC line that
names no port (``Warning 366: ... port 'no_such_port' not found``, then
``READBACK FAIL``), one without ``klamath_uoc.shift.fast.sdc`` (``missing
.../klamath_uoc.shift.fast.sdc``), and a kit folder that does not exist
(``missing .../asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz``).

The same commit moves the kit Liberty list and the parasitic annotation count
into scripts of their own, which flat timing, the clock balance, the budget
report and the read-back source. On this run's layouts ``make
check-flat-timing`` and ``make report-budgets`` gave the figures above again
(flat func SS +3.8 ps, worst budget setup 6.3 ps). That commit is 0a69468;
the next section's change came after it.

Registers without a clock edge in shift
---------------------------------------

The first read-back of the ``shift`` SDC read hold 25.2 ps better at SS than
sign-off and did not report sign-off's worst hold paths. A probe of the same
session found no path from ``scan_in[22]`` to ``u_lookup.ppage0[6]/SI`` at
all, and no clock arrival at 962 of the top's 1,109 register clock pins.
OpenSTA passes no clock edge through an ICG whose ``SE`` is held at 1, and
the ``shift`` SDC holds ``scan_en``, which reaches every gate's ``SE``, at 1.
The project's flat timing reads the same SDC, and the same probe on the flat
design found 17,117 of 19,360 register clock pins without an edge in
``shift`` (0 in ``func``). So every ``shift`` figure of flat timing up to
this point, in the release runs' ``make check-own`` and in this run's (hold
+32.0 ps at SS, +6.3 ps at FF), came from the registers on ungated clocks
alone, and passed without a message.

``scripts/clock_edges.tcl`` now moves the case analysis from the ``scan_en``
port to the ``SE`` pins of the scan flops in ``shift`` (19,329 flat, 1,099 at
the top), which leaves the gates free to pass the clock, and fails when any
register clock pin sees no rising edge. Flat timing and the read-back source
it. The read-back first failed on the ``shift`` SDC with the port held, as it
should:

.. code-block:: text

   handoff readback: 962 of 1109 register clock pins see no clock edge, such as u_csr.u_conflicts.count[0]$_SDFF_PP0_/CLK, ...
   READBACK FAIL

With the change, on this run's layouts and hand-off:

.. code-block:: text

   flat design: scan_en held at 19329 scan flops' SE pins in place of the port
   flat design: 19360 register clock pins clocked
   FLAT shift SS setup WNS    592.1 TNS        0.0  hold WNS     22.7 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift FF setup WNS    923.4 TNS        0.0  hold WNS      3.9 TNS        0.0  (ps), 0 drivers unannotated
   READBACK shift SS setup   592.1 at u_csr.read_data[12]$_SDFFCE_PN0P_, hold    22.7 at u_lookup.laddr1[5]$_DFF_P_ (ps), 0 drivers unannotated
   READBACK shift FF setup   923.4 at u_csr.read_data[0]$_SDFFCE_PN0P_, hold    10.4 at u_lookup.ppage0[6]$_DFF_P_ (ps), 0 drivers unannotated

``func`` is unchanged (every register was clocked there). ``make check-own``
with the change passed in full on this run's layouts (status 0: four-state
reset, scan shift, flat timing in both modes at SS and FF, clock balance,
floorplan checks and SLVT share).

The read-back's ``shift`` hold is 5.9 ps (SS) and 1.4 ps (FF) below
sign-off's on the same paths. The ``shift`` SDC's port budgets count from the
register nearest the mean clock arrival, which the hand-off session took
among the ungated registers for the same reason (``u_csr.read_data[11]`` at
SS, where the ``func`` SDC has ``u_lookup.laddr1[41]``).

``make handoff`` now writes the ``shift`` SDC with the scan flops' ``SE``
pins held at 1 in place of the ``scan_en`` port (``handoff_views:
scan_en held at 1 on 1099 scan flops' SE pins in place of the port``; 4,009
in ``uoc_bank``, 2,194 in ``uoc_fill``), and the read-back no longer moves
anything itself. Its reference registers are then those of the ``func`` SDC
at every corner, the top's LEF and Liberty written again in the same run
equal the committed ones byte for byte, and the read-back equals sign-off in
both modes:

.. code-block:: text

   READBACK func  SS setup     6.3 at u_fill, hold    28.6 at u_lookup.laddr1[5]$_DFF_P_ (ps), 0 drivers unannotated
   READBACK func  FF setup   222.5 at evict_ready, hold    11.8 at u_lookup.ppage0[6]$_DFF_P_ (ps), 0 drivers unannotated
   READBACK shift SS setup   592.1 at u_csr.read_data[12]$_SDFFCE_PN0P_, hold    28.6 at u_lookup.laddr1[5]$_DFF_P_ (ps), 0 drivers unannotated
   READBACK shift FF setup   923.4 at u_csr.read_data[0]$_SDFFCE_PN0P_, hold    11.8 at u_lookup.ppage0[6]$_DFF_P_ (ps), 0 drivers unannotated

The read-back of a hand-off whose ``shift`` SDC holds the port (the one
written at 0a69468) fails: ``962 of 1109 register clock pins see no clock
edge``.

Last code commit, from a fresh clone
------------------------------------

Commit 368cca9, the last that changes code, was cloned afresh with
``build/`` a link to an empty folder, and run on the layouts of this run
(``FLOW_BUILD`` and ``CHECK_SIGNOFF`` naming the first clone's flow and
sign-off folders):

.. code-block:: text

   make -j 6 handoff FLOW_BUILD=...                      handoff=0
   signoff run signoff/klamath_uoc.toml --only rebuilt   PASS  rebuilt      4 of 4 items passed, 1 s
   make -k check-handoff                                 readback=0 (the four READBACK lines above, equal to sign-off)
   make -k check-own FLOW_BUILD=... CHECK_SIGNOFF=...    checkown=0
     XPROP PASS, SCAN PASS (3 levels)
     FLAT func  SS setup 3.8 hold 25.8, func FF hold 3.9, shift SS hold 22.7, shift FF hold 3.9 (ps), FLAT PASS (4)
     check_floorplan: 26, 22 and 36 passed, 0 failed; VT PASS (3 levels)
