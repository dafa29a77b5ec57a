Release 1.1 build: SLVT for the bank's kill compare, hold buffers with a setup check
===================================================================================

The second part of the release 1.1 build, in the main build folder with
``FLOW_CORES`` = 4. The bank was routed from its global-route database of
run 20261222-release-1.1 (``SETUP_SLACK_MARGIN`` = 30), and both partitions
went through the reworked ECO stage of commits 07e0e84 and 31d3e65. The top
was then built on them, from synthesis to GDS, and measured; it was not
signed off.

The bank routed with a 30 ps setup margin
-----------------------------------------

Detailed routing took 58 minutes and was clean after its 8th iteration. The
ECO's extraction then read the kill compare 32.6 ps short at SS, against
18.1 ps for the build with a 10 ps margin, so the larger margin made the
routed bank worse, as it had made the tree stage:

.. code-block:: text

   eco: before, slow setup -32.6 ps (tns -4043.6), hold 20.9 ps
   eco: before, fast setup 249.2 ps (tns 0.0), hold -1.9 ps

SLVT for the kill compare
-------------------------

Every cell on those paths was LVT already. From its ECO on the bank now
loads SLVT as well (``FLOW_ECO_VT`` in ``flow/flow.mk``, which passes
``ASAP7_USE_VT`` to the ECO, the final stage, the views and the hand-off),
and the ECO reads the SLVT LEF into the database
(``flow/scripts/eco_libraries.tcl``). The swaps go one flavour faster on every
path short of ``SWAP_SETUP_MARGIN`` (10 ps) at SS, LVT to SLVT for data cells
only, and a swap to SLVT that takes hold at FF below 0 ps is undone:

.. code-block:: text

   eco: setup round 0, 44 swaps, slow setup -5.8 ps
   eco: setup round 1, 76 swaps, slow setup 2.5 ps
   eco: setup round 2, 72 swaps, slow setup 16.8 ps
   eco: after 192 swaps, slow setup 16.8 ps (tns 0.0), hold 20.9 ps
   eco: after 192 swaps, fast setup 249.2 ps (tns 0.0), hold -1.9 ps

The first ECO run of the bank routed its 100 hold buffers clean (0 markers
after 42 minutes), and then stopped with ``STA-0341`` (incomplete command
at end of file): ``flow/scripts/eco_hold_buffers.tcl`` had been edited while
the session was reading it, and OpenROAD reads a sourced script as it goes.
It ran again on the committed scripts.

Sign-off of that layout (``signoff run signoff/uoc_bank.toml -j 4``) passed
timing, with +17.8 ps of setup at SS and +5.2 ps of hold at FF, and failed
two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst place5453/A 0.3293 ns (at most 0.32), place5454/A 0.3286 ns (at most 0.32)
   FAIL  record       18 of 19 items passed
         fail cell_area_um2: 3240.2, recorded as 3318.4 (within 66.4)
   figures: ... cell_area_um2=3240.2 wire_length_um=2.9701e+05 power_mw=32.25 period_ns=1.25 setup_slack_ns=0.01775 hold_slack_ns=0.00524 ...

The five pins are inputs of repair buffers on ``head_data[144]`` and
``head_data[145]``, whose drivers are LVT ``OR4x1`` cells. The ECO had
reported them (``eco: 5 pins over the slew limit after the swaps``) but its
slew swaps went only from RVT to LVT. They now go one flavour faster as the
setup swaps do, which took two drivers to SLVT and left no pin over the limit
in the ECO's extraction (commit 31d3e65). The bank's ECO ran again with it.

The second ECO made the same 192 setup swaps and two slew swaps, and its
hold-buffer route was again clean (0 markers). ``make finish-uoc_bank`` then
``signoff run signoff/uoc_bank.toml -j 4 --record`` gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=3240.2 wire_length_um=2.9701e+05 power_mw=32.25 period_ns=1.25 setup_slack_ns=0.01775 hold_slack_ns=0.00524 timed_endpoints=19479 ...
   SIGNOFF PASS uoc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is now ``wr_ppage[0]`` into
``u_queue.entry_valid[7]``, no longer the kill compare. Hold at FF is +5.2 ps
on a scan shift path (``gen_entry[4]``'s ``entry_data[31]`` ``QN`` into
``gen_entry[0]``'s ``SI``). The ECO buffered 100 pins, the first of each of
100 path groups, and more were short of 12 ps, so this pin was not among
them; taking more pins is the next step for the bank's hold. ``make
check-vt-uoc_bank`` reads 193 SLVT cells (0.89%), and ``make
report-hold-buffers-uoc_bank.6_final``:

.. code-block:: text

   HOLD uoc_bank 6_final 6435 hold buffers (scan 3734, input 175, output 0, data 2526), 21569 cells, 3240.2 um2

Hold buffers only where setup can take them
-------------------------------------------

``u_fill``'s sign-off of run 20261222-release-1.1 failed setup through five
of the ECO's hold buffers, about 28 ps each at SS. The ECO now buffers a data
pin only where its setup at SS is at least ``HOLD_BUFFER_SETUP_ROOM`` (40 ps),
and names the others:

.. code-block:: text

   eco: u_engine.snoop_line[8]$_DFFE_PP_/D keeps its hold miss, with 17.5 ps of setup at SS
   eco: u_engine.snoop_line[9]$_DFFE_PP_/D keeps its hold miss, with 15.6 ps of setup at SS
   eco: u_engine.snoop_stage[0]$_DFF_P_/D keeps its hold miss, with 24.6 ps of setup at SS
   eco: 97 data pins still short of the hold margin at FF: ...

An open net named from the router's output
------------------------------------------

The hold-buffer route of ``u_fill`` again left the untouched ``scan_out_0``
port net open (DRT-0206). The script used to route all 932 port nets again,
which ended with 11 router markers against 1 after the partition's own
detailed route (``rst_n`` against ``clk`` on M5 at the north edge, present
in both). The script now counts the markers and fails where the ECO leaves
more than the route it started from, which it did once on that input:

.. code-block:: text

   eco_hold_buffers: 11 router markers after a second route
   Error: eco_hold_buffers.tcl, 108 eco_hold_buffers: 11 router markers left, against 1 after the detailed route

The router names an open net only on its own output, so the ECO session now
runs under ``stdbuf`` into a copy of that output, which the script reads
back. With that the same input routed as follows, in 33 minutes:

.. code-block:: text

   eco_hold_buffers: net scan_out_0 left open (DRT-0206), routed again
   eco_hold_buffers: 1 router markers, 1 after the detailed route
   eco_hold_buffers: 97 buffers inserted and routed

A probe that placed the buffers as the ECO does found none of them on the
span of ``scan_out_0``'s wire, from its port buffer at (15.6, 43.7) um to the
port at (12.1, 44.6) um; the nearest is 1.9 um off it. So the open net most
likely does not come from a new buffer, and its cause has not been found.

u_fill signed off
-----------------

``signoff run signoff/uoc_fill.toml -j 4`` on the new layout passed every
check but ``record``, whose figures moved from release 1.0's:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  record       16 of 19 items passed
         fail cell_area_um2: 1582.4, recorded as 1641.8 (within 32.8)
         fail power_mw: 9.739, recorded as 10.076 (within 0.202)
         fail wire_length_um: 62714, recorded as 69823 (within 1.4e+03)
   figures: ... setup_slack_ns=0.004451 hold_slack_ns=0.006803 timed_endpoints=9777 ...

The worst hold at FF is in ``shift``, +6.8 ps from ``snoop_valid`` into
``u_engine.snoop_stage[0]``, one of the three pins that keep their miss; in
``func`` it is +9.4 ps on a scan shift path. ``make
report-hold-buffers-uoc_fill.6_final`` read:

.. code-block:: text

   HOLD uoc_fill 6_final 2156 hold buffers (scan 1092, input 487, output 0, data 577), 10823 cells, 1582.4 um2

The same layout was then signed off again with ``--record``, which wrote its
17 figures into ``runs/signoff.csv`` in place of release 1.0's:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uoc_fill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF stays short of the release's 10 ps target, at +6.8 ps. Three
attempts have now missed it: 10 ps at the tree with the ECO's margin at 0 ps
(+3.9 ps routed), 20 ps at the tree (2,339 buffers, -11.7 ps), and the ECO's
hold buffers with a setup check (+6.8 ps). What limits it is three snoop
inputs whose setup at SS (15.6 to 24.6 ps) cannot take a BUFx2, the smallest
buffer that the flow allows.

The ECO stage of ``u_fill`` ran again under commit 31d3e65, whose slew swaps
found no pin over the limit there, and ``make finish-uoc_fill`` then reported
``uoc_fill finish: up to date``: the routed database hashes equal to the one
signed off above.

The top on the new partitions
-----------------------------

``make finish-klamath_uoc`` built the top from synthesis to GDS with the flow
of commit 31d3e65, on the views of the routed ``u_fill`` above and of the
bank's first ECO (before the slew swaps; the two swapped drivers are inside
the bank). Its final stage merged the bank's GDS of the second ECO. The whole
top took 2 hours, detailed routing 75 minutes, clean after 16 iterations.
Its picture is ``doc/img/klamath_uoc_1.1_build.png``, drawn by
``scripts/gds_picture.py`` from the top's merged GDS with the arguments of
``make picture-gds``.

At the tree stage the trunk, timed with M7's RC, put every partition within
6 ps of its aim on the placement estimate, while the same arrivals timed with
the stock estimate read the banks 24 to 27 ps late:

.. code-block:: text

   post_cts: u_bank3/clk at 196.1 ps with 0 delay buffers, registers at 453.6 ps (view 257.5, target 457.1)
   post_cts: u_bank0/clk at 235.6 ps with 1 delay buffers, registers at 493.1 ps (view 257.5, target 477.1)
   post_cts: u_fill/clk at 309.0 ps with 3 delay buffers, registers at 511.9 ps (view 202.9, target 517.1)
   post_cts: u_bank3/clk clock arrival slow 233.9 ps, registers' mean 467.2 ps

The top's ECO, on its own extraction and the partitions' views, read every
partition 24 to 34 ps late, and moved ``u_fill`` by two delay-buffer swaps:

.. code-block:: text

   eco: u_bank0 registers +29.8 ps from the top registers' mean at SS plus its intended skew
   eco: u_bank2 registers +24.2 ps from the top registers' mean at SS plus its intended skew
   eco: u_fill registers +33.5 ps from the top registers' mean at SS plus its intended skew
   eco: u_fill_clock_delay_1 to BUFx4_ASAP7_75t_L, u_fill registers now +16.5 ps
   eco: after 5 hold swaps, fast setup 210.5 ps (tns 0.0), hold 5.3 ps

``make check-clock-balance`` ran for the first time, on the flow's final
netlists and extractions of every level (``CHECK_SIGNOFF`` naming an empty
folder), and failed at SS, where four partitions land more than 10 ps from
their aim:

.. code-block:: text

   CLOCK func SS u_bank0 registers +36.1 ps after the top's, aim +20.0, off by +16.1
   CLOCK func SS u_bank1 registers +34.7 ps after the top's, aim +20.0, off by +14.7
   CLOCK func SS u_bank2 registers +12.9 ps after the top's, aim +0.0, off by +12.9
   CLOCK func SS u_bank3 registers +15.3 ps after the top's, aim +0.0, off by +15.3
   CLOCK func SS u_fill registers +59.1 ps after the top's, aim +60.0, off by -0.9
   CLOCK FAIL

At FF the banks land 30 to 49 ps late. So the M7 estimate of the trunk is
about 15 to 19 ps short for the banks once routed and extracted, and the
flat reading and the ECO's view-based reading differ by 10 to 17 ps. Neither
cause has been read on a path report yet: the candidates are the clock slew
at the partitions' pins, which the views take as 20 ps, and the trunk's
routed layers.

``make report-budgets`` on this top found the derived budgets exceeded, by
the top's outside time against the partition's own budget:

.. code-block:: text

   BUDGET table 346 groups, worst setup 16.8 ps (func u_fill/fill_valid), worst hold 7.0 ps (func u_fill/evict_valid)
   BUDGET table worst setup margin -79.7 ps (func u_fill/flush_req)
   BUDGET table worst hold margin -40.9 ps (func u_fill/fill_ready)

45 of the 346 group rows have a negative setup margin (the worst:
``u_fill``'s ``flush_req``, the banks' ``wr_ready`` outputs at -66 to -76 ps,
``u_bank3``'s ``req_set`` at -71.5 ps) and 12 a negative hold margin (the
worst ``u_fill``'s ``fill_ready`` and ``snoop_ready`` outputs). The top's own
slack on those pins is positive. This top moved more than the 25 ps and 15 ps
allowances from the one that the budgets were derived from.

``scripts/write_budgets.py`` run on these tables into a scratch copy of
``flow/`` (not committed) shows what a second derivation would ask: 36 of the
74 ``func`` groups get a larger maximum budget, the largest ``req_set`` into
a bank (710 to 835 ps), ``flush_req`` into ``u_fill`` (320 to 435 ps) and
``req_tag`` into a bank (735 to 845 ps), while ``u_fill``'s write outputs
lose up to 135 ps. Nothing held the top to the budgets: its repair is timed
on the partitions' views, so it stops where the whole path meets its margin
and leaves to its own logic whatever slack a partition has inside (the
lookups into the banks have 180 ps or more in flat timing). Derived budgets
can then only converge if the top is also repaired against them. We reason
this from the figures above; it has not been tried.

``make report-flat-boundaries`` (func, worst of the four banks):

.. list-table::
   :header-rows: 1

   * - Boundary
     - Setup at SS (ps), 1.0 / here
     - Hold at FF (ps), here
   * - fill ports into ``u_fill``
     - +3.8 / +14.4
     - +42.7
   * - eviction ports into ``u_fill``
     - +15.3 / +15.6
     - +8.1
   * - snoop ports into ``u_fill``
     - +33.5 / +28.8
     - +41.9
   * - ``u_fill`` to a bank's kill port
     - +27.3 / +102.9
     - +111.1
   * - ``u_fill`` to a bank's write port
     - +59.2 / +76.8
     - +91.3
   * - lookup into a bank
     - +311.9 / +180.0
     - +30.1
   * - bank to the return registers
     - +246.7 / +219.2
     - +64.8

The fill and eviction boundaries miss the +20 ps target. They are inputs
into ``u_fill``, which a later ``u_fill`` clock helps, so these reports give
the reason for ``u_fill``'s intended skew. The north banks' +20 ps was set
for ``u_fill``'s outputs into them, which now have 76.8 ps or more, so this
layout gives no reason for it.

``make check-flat-timing`` passed in both modes, and in ``shift`` every one of
the 19,360 register clock pins is clocked now (17,117 were not at release
1.0):

.. code-block:: text

   FLAT func  SS setup WNS     14.4 TNS        0.0  hold WNS     16.5 TNS        0.0  (ps), 0 drivers unannotated
   FLAT func  FF setup WNS    212.2 TNS        0.0  hold WNS      5.2 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift FF setup WNS    909.9 TNS        0.0  hold WNS      5.2 TNS        0.0  (ps), 0 drivers unannotated

The flat hold at FF is the bank's own scan shift path, at the same +5.2 ps as
its sign-off. ``signoff run --only slack,clocks,electrical`` on the top (in
``build/signoff_top_timing``) passed the three, with +16.8 ps of setup at SS
(``fill_valid`` into ``u_fill``) and +5.6 ps of hold at FF
(``lookup0_ppage[22]`` into ``u_lookup``) on the partitions' views. ``signoff run --only power,ir`` (in
``build/signoff_top_power``) passed too:

.. code-block:: text

   PASS  power        4 of 4 items passed
         note: each uoc_bank counts with the 32.25 mW of its own run
         note: each uoc_fill counts with the 9.739 mW of its own run
   PASS  ir           2 of 2 items passed
   figures: power_mw=149.13

That is 149.13 mW in all against 149.7 mW at release 1.0, with a drop of
1.73% on VDD and 1.46% on VSS (1.66% and 1.53% at 1.0). The rest of the top's
sign-off did not run.

Before and after
----------------

Sign-off figures of release 1.0 (run 20261222-make-signoff) against this
run's. The bank's column is its second ECO, which was signed off and recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``uoc_fill`` 1.0
     - ``uoc_fill`` here
     - ``uoc_bank`` 1.0
     - ``uoc_bank`` here
   * - Setup at SS (ps)
     - +8.4
     - +4.5
     - +2.4
     - +17.8
   * - Hold at FF (ps)
     - +6.3
     - +6.8
     - +2.8 (flavor swaps on capture clocks)
     - +5.2 (scan shift path)
   * - Cell area (um2)
     - 1,641.8
     - 1,582.4
     - 3,318.4
     - 3,240.2
   * - Power at TT (mW)
     - 10.08
     - 9.74
     - 32.29
     - 32.25
   * - Hold buffers after the tree
     - 2,675 (rebuilt at 83761b0)
     - 1,850
     - 6,942 (rebuilt at 83761b0)
     - 6,335
   * - Hold buffers in the final layout
     - not counted
     - 2,156
     - not counted
     - 6,435
   * - SLVT cells
     - 0
     - 0
     - 0
     - 193 (0.89%)

What was not run
----------------

The top's sign-off ran only its ``slack``, ``clocks``, ``electrical``,
``power`` and ``ir`` checks, so its DRC, LVS and the rest were not run. ``make signoff``
from a fresh clone and ``--release`` did not run, nor did ``make check-own``
as a whole: of its parts, ``check-flat-timing`` (pass),
``check-clock-balance`` (fail) and ``check-vt-uoc_bank`` (pass) ran. The
partitions' ECO stages ran a third time under commit b1c035d, which only
folds the two swap loops into one procedure, and ``make finish`` of each then
reported its final stage up to date, so both routed databases are the ones
signed off above. The top's ECO stage has not run under b1c035d. CI from a fresh clone with an empty
HOME passed 13 of 13 steps at commit 31d3e65 and again at d243c6c.
