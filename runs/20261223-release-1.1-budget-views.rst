Release 1.1 build: budget views, midway clock latency, register swaps for hold
==============================================================================

The third part of the release 1.1 work, in the main build folder with
``FLOW_CORES`` = 4, on the flow of commits e484131 to 0a315c4. It reads why
the last top (run 20261223-release-1.1-eco) missed its clock aims, times the
top on the partitions' budgets, and reworks the partitions' hold ECO. What is
below was run or read; where a result is still missing it says so.

Why the partitions landed off their aim
---------------------------------------

``make check-clock-balance`` on the last top read the banks 12.9 to 16.1 ps
after their aim at SS. Three probes on that layout (scratch scripts, not
committed) read the clock arrivals at SS:

* Flat timing, with the arrivals of each register midway between early and
  late as the check takes them: the top's registers at 446.6 ps, ``u_bank2``'s
  clock pin (first load, ``delaybuf_2_clk/A``) at 202.1 early and 233.0 ps
  late, its registers at 424.3 early and 494.7 ps late (459.5 ps midway), so
  that the bank's own tree took 241.9 ps midway from that pin.
* The bank alone (``sta``, its final netlist and extraction): the registers'
  late mean without derates is 255.3, 257.5 and 263.2 ps at 10, 20 and 50 ps of
  clock slew, and 247.6 ps early at 50 ps. With the 5% derates the mean is
  235.2 ps early and 276.3 ps late at 50 ps, 255.8 ps midway, and the port's
  wire to ``delaybuf_2_clk`` takes 7.8 to 9.4 ps of it. One register's clock
  path read within 2 ps of the flat one.
* The top's tree and its ECO added the view's first latency line, the late
  mean without derates at 20 ps (257.5 ps for the bank), to the pin's
  arrival, and the ECO read both the pin and the top's registers late. The ECO
  read ``u_fill`` 33.5 ps late where flat timing, before the ECO's swaps, put
  it about 16 ps late, and its two swaps then took ``u_fill`` to -0.9 ps in
  flat timing while the ECO believed +16.5 ps.

So the partitions' latency in the views stood 8 to 10 ps after the midway
figure that sign-off, the budgets and the flat check count from, and the
estimate of the top's own tree at the clock tree stage (465.4 ps) stood
19 ps after its routed value (446.6 ps). The first needs a different figure in
the views; the second can only be read on the routed top.

Changes
-------

* ``write_views.tcl`` writes a second latency line: the registers' mean
  midway between early and late, derated, at clock slews of 10, 20 and 40 ps.
  On the views of this run: ``uoc_bank`` 247.82, 249.97 and 254.21 ps at SS
  against 257.48 ps on the first line; ``uoc_fill`` 193.57, 196.50 and
  201.59 ps against 202.60 ps.

  .. code-block:: text

     /* register clock latency: 257.48 ps mean over 4009 registers */
     /* register clock latency midway, derated, at clock slews 10 20 40 ps: 247.82 249.97 254.21 */

* The top's tree (``post_cts.tcl``), its ECO and ``make report-budgets``
  take that figure at the slew of the pin (``flow/scripts/view_latency.tcl``).
  The tree's delay steps choose among five buffers. The top's ECO measures
  each partition midway, as sign-off does, times the effect of every clock
  buffer's flavor swap (the top's tree to RVT, a partition's leaf and delay
  buffers either way) and takes the set that leaves the smallest largest
  offset, undoing swaps from the last while setup or hold ends worse and
  negative. A first version that timed every swap again after each choice
  took two minutes a round and was stopped on a copy of the last top.
* The top is timed on budget views from its floorplan to its ECO
  (``flow/scripts/budget_views.py``, doc/budgets.rst).
  ``tests/test_budget_views.py`` checks each bound, and fails the script on a
  port delay that it cannot read; it runs in CI.
* The partitions' ECO (``eco_hold.tcl``) takes every pin short of its hold
  margin instead of the first 100, and first swaps the registers that launch
  those paths from LVT to RVT where setup through them keeps the margin and
  hold into them stays at the margin or as it was. The bank's margin went
  from 12 to 14 ps.

Partition ECO runs
------------------

Every ECO run started from the routed databases of run
20261223-release-1.1-eco.

1. Every pin short of 14 ps: the bank's ECO stopped after two minutes on
   ``u_data2.u_macro/wd_in[160]``, an SRAM bus pin whose name the script had
   escaped as if its brackets belonged to an instance name (``STA-0363``).
   The pins are now kept as objects. ``u_fill`` listed 371 pins short of
   12 ps and was stopped while routing them.
2. With the register swaps, 1,427 of the bank's pins had been short of 14 ps.
   Both ECOs stopped in ``eco_apply`` on a swapped register whose name the
   swap list gave with the timer's escapes; the lists now take the database's
   names.
3. Third run: ``u_fill`` 235 hold swaps, 134 pins buffered and 11 kept, since
   they lacked 40 ps of setup; the bank 833 hold swaps (hold at FF -1.9 to
   +0.9 ps in the ECO's extraction) and 698 pins buffered. Both routes then
   stopped on a scan flop's ``SE`` pin without an access point (DRT-1231),
   ``u_path.u_f2.q[143]`` in ``u_fill`` and
   ``u_queue.gen_entry[3].u_entry.entry_count[0]`` in the bank, neither of
   them swapped. After the script routed those nets again, ``u_fill``'s route
   kept 62 markers for over 40 iterations; both runs were stopped.
4. Fourth run, with the new buffers given a free site on each side while they
   are legalized: ``u_fill``'s route went from 175 to 62 and 59 markers, left
   ``scan_out_0`` open (DRT-0206) as in earlier runs, routed that net again,
   and ended with 1 marker, as many as its detailed route had (a spacing on
   M5 between ``rst_n`` and ``clk``). The ECO took 42 minutes:

   .. code-block:: text

      eco: after 235 hold swaps, fast setup 85.2 ps (tns 0.0), hold 6.9 ps
      eco: 134 data pins still short of the hold margin at FF: ...
      eco_hold_buffers: 1 router markers, 1 after the detailed route
      eco_hold_buffers: 134 buffers inserted and routed

   The bank stopped on the same ``SE`` pin as in the third run, so the
   padding is not what that pin lacked; after routing its net again the
   router started from 7,812 markers, and after a second route the stage
   failed on its marker gate, as it should (194 minutes in all):

   .. code-block:: text

      eco_hold_buffers: 201 router markers after a second route
      Error: eco_hold_buffers.tcl, 140 eco_hold_buffers: 201 router markers left, against 0 after the detailed route

``uoc_fill`` sign-off
---------------------

``signoff run signoff/uoc_fill.toml --out build/signoff/uoc_fill -j 3`` on
the fourth run's layout (21.6 minutes), not recorded:

.. code-block:: text

   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=1585.1 wire_length_um=62762 power_mw=9.7443 period_ns=1.25
   setup_slack_ns=0.003027 hold_slack_ns=0.006515 timed_endpoints=9777 ...

Setup +3.0 ps at SS (``evict_paddr[49]`` into ``u_engine.kill_paddr[49]``),
hold +6.5 ps at FF in ``shift`` (``fill_data[210]`` into
``u_path.u_skid.q[210]``, one of the 11 pins that kept their miss for lack of
setup room; +11.5 ps in ``func``). Against the layout of run
20261223-release-1.1-eco: setup +4.5, hold +6.8 ps, 1,582.4 um2, 9.74 mW.
The register swaps did not move the worst hold pin, which the ECO leaves as it
is; the target of +10 ps at FF stays missed after four attempts.

The top on the budget views
---------------------------

``make finish-klamath_uoc`` started at 12:36 UTC on ``u_fill`` of the fourth
run and on the bank's layout of run 20261223-release-1.1-eco, whose views
were written again by this flow (the bank's new ECO had not finished).

The tree now lands each partition within 6 ps of its aim on the tree's own
estimate (0.2 to 5.5 ps, where the last top's tree left the north banks 16 to 17 ps off):

.. code-block:: text

   post_cts: u_fill/clk at 309.7 ps with 4 delay buffers, registers at 506.1 ps (view 196.4, target 511.6)
   post_cts: u_bank3/clk at 196.1 ps with 0 delay buffers, registers at 448.1 ps (view 252.0, target 451.6)
   post_cts: u_bank2/clk at 196.9 ps with 0 delay buffers, registers at 448.9 ps (view 252.0, target 451.6)
   post_cts: u_bank1/clk at 219.9 ps with 1 delay buffers, registers at 471.8 ps (view 251.8, target 471.6)
   post_cts: u_bank0/clk at 221.9 ps with 1 delay buffers, registers at 473.7 ps (view 251.9, target 471.6)

The repair after the tree did not close on the budget views:

.. code-block:: text

   post_cts: before repair, slow setup -306.6 ps (tns -78796.1), hold -35.4 ps
   post_cts: after repair, slow setup -306.2 ps (tns -19722.9), hold 30.7 ps
   post_cts: after repair, fast setup 236.0 ps (tns 0.0), hold -227.8 ps
   u_fill/bank_walk_done[0] (uoc_fill)  1046.73 1352.95 -306.22 (VIOLATED)
   u_bank2/scan_en (uoc_bank)            718.65 1004.30 -285.65 (VIOLATED)
   u_bank2/wr_valid (uoc_bank)           512.28  284.49 -227.79 (VIOLATED)   (hold, FF)
   u_fill/bank_wr_ready[2] (uoc_fill)    483.62  285.83 -197.79 (VIOLATED)   (hold, FF)

It inserted 2,554 hold buffers (2,034 on the last top), and global routing
reported 3,790 nets with overflow in its first pass. Two faults of the budget
views show in these paths, both read from the endpoints, not yet tried:

* A path from one partition into another (``bank_walk_done`` from a bank
  into ``u_fill``, ``wr_valid`` from ``u_fill`` into a bank) has both ends
  bounded, and each end's budget already counts the other partition's time,
  so the top is asked to fit the wire into less than nothing. Such paths can
  hold only one end to its budget at a time; the other end has to stay as
  its view gives it.
* ``scan_en`` is held by case analysis in sign-off's modes and free in the
  flow, so its functional budget (250 ps) bounds a path that the functional
  mode never times.

The budget views are therefore switched off at the head
(``FLOW_BUDGET_STAGES_klamath_uoc`` is empty in ``flow/flow.mk``), and the top
is timed on the partitions' own views again; the mechanism stays for the
fix. This build was left running in the main build folder; its routed result,
clock balance and budgets were not read in this session.

Open
----

* The bank's ECO stops on one scan flop's ``SE`` pin without an access
  point, with and without the padding, and then ends with 201 router
  markers; its cause has not been read.
* ``u_fill``'s hold at FF stays at +6.5 ps (target +10 ps), on input pins
  whose setup leaves no room for a buffer.
* The budget views bound both ends of a partition-to-partition path and the
  free ``scan_en``; they are off at the head until that is fixed. No top has
  been built on the head's flow with them off, so the midway latency and the
  ECO's clock balance have no routed result yet.
