Release 1.1 build: partitions on the derived budgets, hold before routing, trunk without a constant
==================================================================================================

The build of release 1.1 in the main build folder, from commit 4add598 on:
both partitions against the budgets that ``scripts/write_budgets.py`` derived
from the routed release 1.0 top (run 20261222-budget-derivation), then the
top on their routed views. Every stage ran through ``flow/stage.py`` with
``FLOW_CORES`` = 4, the two partitions side by side. Attempts that failed are
listed first, since each changed the flow.

Attempts that failed
--------------------

**Bank tree stage, hold margin 20 ps (twice).** Repair after the tree brought
every endpoint to the margin but one scan input, then added buffers that did
not move it until its limit of 50% of the instances:

.. code-block:: text

   post_cts: before repair, slow setup -97.8 ps (tns -3885.5), hold -41.5 ps
   [INFO RSZ-0046] Found 4574 endpoints with hold violations.
        4730 |       0 |    6173 |            0 |    +3.7% |  -0.043 |  -0.043 | u_valid.valid_bits[249]$_SDFF_PN0_/SI
        6650 |       0 |    8555 |            0 |    +5.1% |  -0.043 |  -0.043 | u_valid.valid_bits[249]$_SDFF_PN0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The second attempt passed ``-max_iterations 5000`` to ``repair_timing`` and
ended the same way at iteration 6,650: that option does not bound hold
repair. The flow now sets the bank's buffer limit at 37% (about 6,340
buffers, past the 6,173 at which every other endpoint had its margin), where
the shared post-CTS repair stops, reports the limit and lists the endpoints
still short (``HOLD_REPAIR_BUFFERS``). The stock repair after global routing,
which would loop on the same pin, is skipped in the bank
(``SKIP_INCREMENTAL_REPAIR``), and the routed ECO buffers the pins still
short of 12 ps.

**u_fill, hold margin 10 ps (the budget trial of run 20261222-budget-derivation,
routed here).** After the ECO's setup swaps the routed partition read:

.. code-block:: text

   eco: after 9 swaps, slow setup 1.4 ps (tns 0.0), hold 19.5 ps
   eco: after 9 swaps, fast setup 83.5 ps (tns 0.0), hold 3.9 ps

The worst hold path at FF is a scan shift path, one flop's ``QN`` straight
into the next one's ``SI`` (``u_path.u_rr.pointer[186][1]`` to
``pointer[18][1]``, 0.3 ps of wire), which has no data cell to swap.

**u_fill, hold margin 20 ps.** Repair after the tree stopped with 2,339 buffers
(+11.5% area) at 3,000 iterations, and left FF hold at -11.7 ps and SS setup
at -6.1 ps. The margin went back to 10 ps; the ECO now buffers data pins
short of 12 ps (``HOLD_ECO_BUFFERS``, ``flow/scripts/eco_partition.tcl``).

**Top on placed views.** A trial of the top's tree stage on views of the
placed partitions ran the new trunk balance (below) without error, but views
of placed partitions carry no built tree, and the top's repair stopped at its
buffer limit from -452.8 ps of setup. It checked the script only.

**A second checkout on the same build folder.** Run from ``/work/main`` on a
build made from another checkout, every partition stage after synthesis ran
again (``changed: upstream 1_synth.odb``), since the synthesized database
names the RTL's path of the checkout that wrote it. ``flow/stage.py`` now
relocates such paths too; ``tests/test_stage_digest.py`` has a case for it,
which fails against the previous script. The bank's floorplan stage ran once
more on the way and gave a database that hashes equal to the one its
placement was built on.

Hold buffers
------------

``make report-hold-buffers`` (``scripts/hold_buffers.tcl``) counts the cells
that repair names ``hold*`` and the ECO ``eco_hold*``, by what each feeds.
``RSZ-0032``'s own figure is not that count (run 20261222-budget-derivation
read 503 and 838 for ``u_fill``). After the tree:

.. code-block:: text

   HOLD uoc_fill 4_cts 2675 hold buffers (scan 1017, input 1204, output 0, data 454), 11329 cells, 1617.9 um2   (release 1.0 rebuilt at 83761b0)
   HOLD uoc_fill 4_cts 1850 hold buffers (scan 990, input 459, output 0, data 401), 10527 cells, 1560.9 um2    (derived budgets)

One shift SDC
-------------

With the ``shift`` SDC holding the scan flops' ``SE`` pins at 1 and the
``scan_en`` port free, ``signoff run --only timing`` on the routed ``u_fill``
of the budget trial passed as with the port held:

.. code-block:: text

   port held: figures: period_ns=1.25 setup_slack_ns=0.001433 hold_slack_ns=0.003923 timed_endpoints=9770 exceptions=2 excepted_endpoints=0
   SE held:   figures: period_ns=1.25 setup_slack_ns=0.001433 hold_slack_ns=0.003923 timed_endpoints=9777 exceptions=2 excepted_endpoints=0
   PASS  sdc          20 of 20 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed

Every level's ``shift`` SDC now holds the pins, and the hand-off writes it out
unchanged.

The bank routed with a 10 ps setup margin
-----------------------------------------

With the 37% buffer limit the bank's tree stage finished (6,338 hold buffers
named ``hold*``, SS setup +9.0 ps, FF hold -0.1 ps at the looping scan
input). Global route and its setup repair left +3.0 ps at SS; detailed
routing was clean after its fifth iteration. The ECO's extraction then read:

.. code-block:: text

   eco: before, slow setup -18.1 ps (tns -1758.0), hold 24.5 ps
   eco: before, fast setup 249.7 ps (tns 0.0), hold -0.1 ps
   eco: after 0 swaps, slow setup -18.1 ps (tns -1758.0), hold 24.5 ps
   eco: 4 pins over the slew limit after the swaps

The worst path runs from ``kill_paddr[20]`` (590 ps of input budget from the
reference register) through the kill compare (XNOR2, OR4, two OR5, OA22,
AND5, two BUFx6f, AO21, OA211) into ``u_valid.valid_bits[222]``, and the
next 40 endpoints are all valid bits, -12.3 to -16.6 ps. Every cell on them
is LVT, so the ECO's RVT-to-LVT swaps found nothing, and SLVT is not loaded
in the flow. That ECO was stopped, and the bank is being built again from its
floorplan with repair aiming for 30 ps of setup (``SETUP_SLACK_MARGIN``)
after the tree and after global route.

The ECO's hold margin was 0 ps
------------------------------

``find_timing_paths -slack_max`` and a path's slack are in the SDC's unit,
ps, and ``flow/scripts/eco_hold.tcl`` multiplied ``HOLD_ECO_MARGIN`` by
1e-12, so its swaps and its hold buffers aimed at 0 ps since release 1.0.
``u_fill``'s ECO found no pin short of 12 ps with 3.9 ps of hold at FF:

.. code-block:: text

   UNITS slack_prop=-6.062831 worst=-6.062830817189202
   UNITS n_at_12=100 n_at_12e-12=1

(a probe session on ``u_fill``'s final database without parasitics, so its
slack is no sign-off figure.) With the margin in ps, the ECO found 100 data
pins short of 12 ps and swapped two cells. Its incremental route of the 100
buffers ran three rounds (169, 57 and 54 markers) and then stopped:

.. code-block:: text

   Error: checkConnectivity break, net scan_out_0
   [ERROR DRT-0206] checkConnectivity error.

``scan_out_0`` is a port net that the ECO had not touched. The router names it
only on its own output, so a first retry that read the net's name from the
captured text never matched; the script now routes every port net again once
on DRT-0206. The retry was cut short when its session was stopped by mistake
with the bank's ECO, and it runs again.

Where the bank's kill budget comes from
---------------------------------------

The bank's ``kill_paddr`` budget went from 500 ps at release 1.0 to 590 ps,
and it is the group that the routed bank missed. Its outside time is the
latest over the four banks, counted from each bank's own aim, and the kill
bus is launched in ``u_fill``, whose registers are aimed 60 ps after the
top's, into the south banks, which are aimed at 0 ps. So about 60 ps of that
budget is ``u_fill``'s intended skew (row C12 of the design review), which
was set at release 1.0 for ``u_fill``'s own inputs. This was read from the
derivation's definition and the aims, not measured on a path report of the
new layout; a smaller skew for ``u_fill`` would move time from ``u_fill``'s
fill and snoop inputs to the banks' kill and write inputs, and the budgets
would have to be derived again with it.

The port nets routed again (``u_fill``)
---------------------------------------

On DRT-0206 the script destroyed the wires of the 932 port nets and started
the route again: 721 markers in its first iteration and 11 after the next,
and then the router stopped on a pin that it found no access point for:

.. code-block:: text

   eco_hold_buffers: a net left open (DRT-0206), the 932 port nets are routed again
   [ERROR DRT-1231] Pin u_path.u_f2.q\[235\]$_DFF_P_/SI does not have access point
   eco_hold_buffers: no access point on u_path.u_f2.q\[235\]$_DFF_P_/SI, net net1920 is routed again

That pin is one of the 100 that the ECO buffered, so its access is most
likely blocked by the new buffer beside it, which another route of its net
cannot cure. The third route started with 3,480 markers. Each round takes
8 to 10 minutes on ``u_fill``.

u_fill signed off with its hold-buffer ECO
------------------------------------------

The route of the third attempt ended with 10 markers in its last iteration and
no error, and the script went on (it does not count the router's markers):

.. code-block:: text

   eco_hold_buffers: 100 buffers inserted and routed

``make report-hold-buffers-uoc_fill.6_final`` then read:

.. code-block:: text

   HOLD uoc_fill 6_final 2159 hold buffers (scan 1092, input 487, output 0, data 580), 10826 cells, 1582.6 um2

``signoff run signoff/uoc_fill.toml -j 4`` on that layout (the head's flow,
commit 7f9c902's inputs):

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.012709 ns (at least 0), snoop_paddr[8] to u_engine.snoop_line[8]$_DFFE_PP_/D; 5 of 4445 endpoints miss, by 0.03058 ns in all
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   FAIL  record       16 of 19 items passed
   figures: ... cell_area_um2=1582.6 wire_length_um=62753 power_mw=9.7382 period_ns=1.25 setup_slack_ns=-0.012709 hold_slack_ns=0.007685 timed_endpoints=9777 ...
   SIGNOFF FAIL uoc_fill (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup paths each cross one of the ECO's hold buffers
(``eco_hold_53691``, 28.5 ps, and ``eco_hold_63692`` on ``snoop_paddr[9]``):
the ECO buffers a data pin short of the hold margin without checking its
setup, which it must do before the next build. Hold at FF is +7.7 ps, short
of the 10 ps target (+6.3 ps at release 1.0). Power at TT is 9.74 mW against
10.08 mW at release 1.0, and cell area 1,582.6 against 1,641.8 um2. The
``record`` check fails because these figures moved from those recorded at
release 1.0; they were not recorded, since the level does not pass.

The bank with a 30 ps setup margin
----------------------------------

Built again from its floorplan with ``SETUP_SLACK_MARGIN`` = 30, the bank's
tree stage ended worse in setup than with 10 ps, and hold repair again
stopped at its 37% limit on a scan input:

.. code-block:: text

   post_cts: hold repair stopped at its limit of 37% buffers (RSZ-0060)
   post_cts: 6335 hold buffers
   post_cts: after repair, slow setup -4.0 ps (tns -9.5), hold 25.8 ps
   post_cts: after repair, fast setup 240.4 ps (tns 0.0), hold -0.1 ps

(With 10 ps: +9.0 ps at SS after the tree.) A larger repair margin alone does
not close the kill compare against the 590 ps budget. The build went on to
global routing when this was written. The budget itself, about 60 ps of
which is ``u_fill``'s intended skew (above), is the next thing to weigh.

Not run
-------

No level passes sign-off at the head (``u_fill`` above fails setup). ``make signoff`` from a fresh
clone, ``signoff run --release``, ``--record`` and ``make check-own`` have not
run. The top has not been built on the new partitions, so the clock balance
without a constant, the intended skews, the budget margins, the flat
boundaries, hold at FF and power at TT are not measured, and the new
tolerance of ``make check-clock-balance`` has not yet run, on a good input or
a bad one.

CI from a fresh clone with an empty HOME at commit ebb10fc passed 13 of 13
steps (stage digest, function at every level, placement of both partitions,
gates, synthesis of the top, the early sign-off runs of every level with the
``shift`` SDCs that hold the ``SE`` pins, and the floorplan checks).
