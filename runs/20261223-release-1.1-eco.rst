Release 1.1 build: SLVT for the bank's kill compare, hold buffers with a setup check
===================================================================================

The second part of the release 1.1 build, in the main build folder with
``FLOW_CORES`` = 4. The bank was routed from its global-route database of
run 20261222-release-1.1 (``SETUP_SLACK_MARGIN`` = 30), and both partitions
went through the reworked ECO stage of commits 07e0e84 and 31d3e65. The top
was not finished when this was written.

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

The top was not built on these partitions, so clock balance, budget margins
against a routed top, flat boundaries and the top's hold and power are still
not measured. ``make signoff`` from a fresh clone, ``--release`` and
``make check-own`` did not run. CI from a fresh clone of commit 31d3e65 with
an empty HOME passed 13 of 13 steps.
