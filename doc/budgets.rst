Klamath-UOC partition budgets
=============================

Each partition is timed alone against port budgets that stand for the rest of
its path at the top. A path between two levels is split at the partition pin:
the input or output delay that a partition's constraints give a port is the
time that the path spends outside it, and the rest of the cycle is its own.
The numbers live in the partitions' functional constraints
(``flow/LEVEL/constraints/LEVEL.func.sdc``), in the same form as the
specification's budgets at the top: against the mean clock arrival, with a
``BUFx2`` driver and a 10 fF load on every port and minimum delays of 0.

How a path is split
-------------------

A path from a register in level A to a register in level B has one clock
period less the 40 ps setup uncertainty, 1,210 ps, for three parts:

* A's own part, from its clock to its pin,
* the top's wire between the two pins, with its repeaters,
* B's own part, from its pin to the register's setup.

A's output delay is the wire plus B's part, and B's input delay is A's part
plus the wire. Where the top's logic sits in the path (the lookup steering and
the crossbar), it counts with the wire. Where a top pin drives a partition pin
directly, the specification's budget at the top pin takes A's place.

The split allows 0.6 ps per um of Manhattan distance for a repeated M6 or M7 wire at
SS, port buffers included. Distances are measured on the top's floorplan
(Klamath-UOC floorplan) from pin window to pin window. The allowance is an
estimate until the top is placed, and the top's flat timing checks the sums.

Bank ports
----------

The last two columns come from the top timed with the partitions' views on
the release layout of run 20261221-release (the top's flow at commit de833c7).
Layout against the budgets below explains them. Each is the worst of the four
banks over the ports of the row.

.. list-table::
   :header-rows: 1

   * - Ports
     - From, to
     - Outside the bank
     - Delay (ps)
     - Left in the bank (ps)
     - Margin at SS (ps)
     - Slack SS / FF (ps)
   * - ``req_*``
     - top P registers to R
     - P clock to output 70, bank select, conflict check and steering 330,
       120 um of wire 72, margin 128
     - in 600
     - 610
     - -113.9
     - 316.3 / 41.8
   * - ``res_*``
     - C to the top's X registers
     - 140 um of wire 84, crossbar into two slots 250, X setup 40,
       margin 226
     - out 600
     - 610
     - -142.3
     - 242.1 / 74.2
   * - ``wr_*``
     - ``u_fill`` F3 to the write queue
     - fill part 430, 200 um of wire 120
     - in 550
     - 660
     - -201.3
     - 58.0 / 104.9
   * - ``wr_ready``
     - queue to ``u_fill``
     - 200 um of wire 120, fill part 580
     - out 700
     - 510
     - -2.4
     - 205.3 / 194.1
   * - ``kill_*``, ``flush``, ``inv_*``
     - ``u_fill`` engine to the queue and valid bits
     - fill part 380, 200 um of wire 120
     - in 500
     - 710
     - -98.4
     - 26.7 / 108.9
   * - ``walk_done``
     - walk to ``u_fill``
     - 200 um of wire 120, fill part 580
     - out 700
     - 510
     - 164.7
     - 395.6 / 159.1
   * - ``rst_n``
     - top reset tree leaf to the bank's reset register
     - leaf clock to output 70, 250 um of wire 150, margin 380
     - in 600
     - 610
     - 162.9
     - 553.0 / 57.5
   * - ``scan_*``
     - scan ports, static in functional mode
     - a fifth of the period, as at the top
     - 250
     - 960
     - -351.8
     - 394.5 / 38.7

The kill is the longest one-cycle path between partitions. The bank must
compare the killed line with every queued entry, including the head between
its two SRAM writes, and clear the head's valid bit in the same cycle, so the
bank gets the larger share of it.

Fill partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - From, to
     - Outside ``u_fill``
     - Delay (ps)
     - Left in ``u_fill`` (ps)
     - Margin at SS (ps)
     - Slack SS / FF (ps)
   * - ``fill_*`` inputs
     - east pins to F1
     - specification 625, 275 um of wire from the strip 165, margin 30
     - in 820
     - 390
     - -192.8
     - 6.3 / 71.7
   * - ``fill_ready``
     - F1 control to the east pins
     - 275 um of wire 165, margin 30, specification 625
     - out 820
     - 390
     - -73.7
     - 120.4 / 227.1
   * - ``snoop_*``, ``evict_*`` inputs
     - north pins to the engine
     - specification 675, 260 um of wire down the spine 156, margin 29
     - in 860
     - 350
     - -92.0
     - 18.1 / 19.6
   * - ``snoop_ready``, ``evict_ready``
     - engine to the north pins
     - 260 um of wire 156, margin 29, specification 675
     - out 860
     - 350
     - -71.5
     - 80.9 / 234.4
   * - ``bank_wr_*``
     - F3 to the bank queues
     - 200 um of wire 120, bank part 660
     - out 780
     - 430
     - -164.8
     - 58.0 / 104.9
   * - ``bank_wr_ready``, ``bank_walk_done``
     - banks to the fill path and engine
     - bank part 510, 200 um of wire 120
     - in 630
     - 580
     - 161.2
     - 205.3 / 159.1
   * - ``bank_kill_*``, ``bank_flush``, ``bank_inv_*``
     - engine to the banks
     - 200 um of wire 120, bank part 710
     - out 830
     - 380
     - -152.2
     - 26.7 / 108.9
   * - ``flush_req``
     - top control register to the engine
     - register 70, 250 um of wire 150, margin 380
     - in 600
     - 610
     - 312.5
     - 325.4 / 117.6
   * - ``walk_busy``
     - engine to the top status register
     - 250 um of wire 150, register setup 40, margin 410
     - out 600
     - 610
     - 55.9
     - 458.9 / 305.9
   * - ``rst_n``
     - top reset tree leaf
     - as for the bank
     - in 600
     - 610
     - 225.5
     - 582.0 / 144.5
   * - ``scan_*``
     - scan ports
     - a fifth of the period
     - 250
     - 960
     - -329.1
     - 421.8 / 65.7

Every fill port that continues a top pin gets the specification's budget plus
the wire, which leaves ``u_fill`` about 350 to 390 ps. That is enough for a
port register, not for logic in front of it.

Scan shift
----------

In ``shift`` both clocks run at 10 ns and every port of every level gets a
fifth of the period (2,000 ps) each way, as the specification gives the top.

Layout against the budgets
--------------------------

The budgets are measured on the top's layout timed with the partitions' views,
with the same netlist, extraction, views and constraints as sign-off's timing
of the top. Each partition's budgets count from its registers' mean clock
arrival. At the top that is the arrival at the partition's clock pin, midway
between early and late, plus the mean register latency that the view gives in
its first line. The margin of a port is its budget less the time that the top
actually takes outside the partition:

* for an input, the budget less the data arrival at the pin after that
  reference,
* for an output, the required time at the pin less the one that the budget
  sets, which is the reference plus the period, less the 40 ps setup
  uncertainty and the budget.

A negative margin means that the top takes more than the budget, and the path
closes only on slack that the partition has left inside. The slack column is
that of the whole path through the pins. It is about the margin plus the
partition's own slack on the same pin, so a row whose margin is negative and
whose slack is positive rests on the partition. Hold is checked against the
minimum budgets of 0 ps at FF in the same way.

The figures above are from the release layout of run 20261221-release (the
top's flow at commit de833c7), read with ``make report-budgets``. The last ECO
round of that layout (flavor swaps on the same routing) changed only the fill
port's row against the top's third build (commit 779a817). What they show:

* The top's wires take far more than the 0.6 ps per um that was allowed. The
  write bus from ``u_fill`` to ``u_bank0`` arrives 201 ps later than its
  550 ps budget, and the fill, lookup and kill buses miss theirs by 98 to
  193 ps. The result's control bits of ``u_bank3`` miss by up to 142 ps.
* ``u_fill``'s registers sit 53 to 56 ps after the banks' at SS (546.0 ps
  against 490.5 to 493.3 ps), where the intended partition skews give 40 to
  60 ps. That skew counts against every bank input that ``u_fill`` drives.
* Every path closes on the views. The closest are ``fill_valid`` into
  ``u_fill`` with 6.3 ps of setup at SS and ``evict_paddr`` with 18.1 ps.
  Both rest on ``u_fill``, because the top takes up to 192.8 ps more than the
  fill port's budget (on ``fill_laddr``) and 38.1 ps more on
  ``evict_paddr``. Flat timing gives 3.8 ps and 15.3 ps on the same
  boundaries. In the top's third build, before the last ECO round, the fill
  port had 0.8 ps on the views and -1.5 ps in flat timing.
* No hold margin is below zero at FF. The smallest is 0.7 ps, on
  ``snoop_valid`` of ``u_fill``, and the worst path hold slack across a
  partition pin is 19.6 ps, on the same pin.

Note that these margins rest on the views. The SRAMs have a typical view only,
so figures through them are estimates.

Budgets from the routed top
---------------------------

The budgets above are those of release 1.0, split by estimate before the top
was placed. The partitions' SDCs now carry budgets taken from the routed,
extracted top instead, written by ``scripts/write_budgets.py`` from the
tables of ``make report-budgets``:

* The time outside the partition is the budget at which a pin's margin would
  be zero, the latest of a group's pins at SS and the earliest at FF, over
  every instance of the partition, in each mode.
* At SS the reference of each instance is moved from where its clock landed
  to its aim (the top registers' mean plus its intended skew). At FF it stays
  where it landed.
* The maximum budget is the outside time plus 25 ps and the minimum budget
  the outside time less 15 ps, each rounded outward to 5 ps. The 25 ps cover
  the top's next build and a partition clock up to 10 ps from its aim. The
  15 ps cover the next build and the partitions' clocks moving at FF.

They were derived from release 1.0 rebuilt at commit 83761b0 (run
20261222-budget-derivation, which lists every group before and after). The
largest moves are on the buses that missed their budgets most:

.. list-table::
   :header-rows: 1

   * - Ports
     - Maximum before / after (ps)
     - Minimum before / after (ps)
   * - ``wr_data`` into a bank
     - 550 / 770
     - 0 / 55
   * - ``req_tag`` into a bank
     - 600 / 735
     - 0 / -5
   * - ``kill_page`` into a bank
     - 500 / 620
     - 0 / 110
   * - ``res_data`` out of a bank
     - 600 / 385
     - 0 / 20
   * - ``fill_laddr`` into ``u_fill``
     - 820 / 1,045
     - 0 / 40
   * - ``fill_data`` into ``u_fill``
     - 820 / 1,025
     - 0 / 20
   * - ``evict_paddr`` into ``u_fill``
     - 860 / 935
     - 0 / -10
   * - ``bank_kill_paddr`` out of ``u_fill``
     - 830 / 1,000
     - 0 / 60

``u_fill`` is signed off against these budgets (run
20261223-release-1.1-eco): +4.5 ps of setup at SS and +6.8 ps of hold at FF,
the latter in ``shift`` from ``snoop_valid``. The bank, repaired to 10 ps of
setup, missed them by 18.1 ps at SS on the kill compare, from ``kill_paddr``
(590 ps of input budget, 500 ps at release 1.0) into ``u_valid``'s valid
bits, on cells that were all LVT, and by 32.6 ps when repaired to 30 ps.
About 60 ps of that budget is ``u_fill``'s intended skew, since the kill bus
is launched in ``u_fill``, aimed 60 ps late, into banks aimed at 0 ps. We
kept the budget and made the compare faster instead: the bank's ECO takes the
cells of those paths from LVT to SLVT (192 swaps, +16.8 ps at SS in its
extraction). Whether the skew is still needed can only be read on a top built
on these partitions, which has not been done.

The top held to the budgets
---------------------------

The top built on these partitions (run 20261223-release-1.1-eco) took more
than the budgets on 45 of 346 port groups at SS and 12 at FF, by up to
79.7 ps, although every path closed on the views. The top's repair had timed
each partition by its view, which gives the time that the partition takes,
and nothing held it to the time that the partition is signed off against.

From its floorplan to detailed routing the top is now timed on budget views instead
(``flow/scripts/budget_views.py``, written by ``make budget-views`` into the
top's build folder and read where ``TOP_BUDGET_VIEWS`` is set). A budget view
is the partition's own view with each port's arcs bounded by its budgets, as
if the partition took its whole budget wherever that is more than it takes:

* slow view, inputs: setup at least P - U - L - B, so that the top delivers
  an input by L + B after the partition's clock pin (P the period, U the top's
  40 ps setup uncertainty, L the partition's mean register latency, B the
  maximum budget);
* slow view, outputs: clock to output at least (L + P - u - B) / 1.05, the
  latest time that the budget lets the partition deliver (u the partition's
  setup uncertainty, 1.05 the top's late derate on these arcs);
* fast view, inputs: hold at least L + b - H, so that an input changes no
  earlier than the minimum budget b after the reference (H the top's 10 ps
  hold uncertainty);
* fast view, outputs: clock to output at most (L + h - b) / 0.95.

L is the view's mean register latency midway between early and late with
the derates, at 20 ps of clock slew, which is how the partition's own
constraints take the mean that its budgets count from. The view's checks count
from the pin's early arrival for setup and its late one for hold, where the
budgets count from the midway arrival, so each bound is stricter than the
budget by half the pin's early-to-late spread (about 10 ps at SS). The
maximum budgets come from ``func`` and the minimum ones from the larger of
``func`` and ``shift``. Synthesis, the ECO, the final report, the hand-off
and sign-off keep the partitions' own views. ``tests/test_budget_views.py``
checks each bound, and a port delay that the script cannot read stops it.

A path from one partition into another is bounded at its receiving input
only, and its output end keeps the view's tables. The budgets at its two ends
were each derived from the other end's real time, so bounding both counted
the path's own time twice, and the first top built so missed the bounds by
306 ps (run 20261223-release-1.1-budget-views). The scan ports stay free too,
as the flow leaves them. On the top built this way (run
20261223-release-1.1-one-end-budgets) 9 of 346 group rows miss their setup
budget (worst -29.5 ps, against 45 rows and -79.7 ps before) and 6 their hold
budget (worst -24.7 ps, against 12).

The same double count sits in the budgets themselves. With T_in and T_out the
times outside at the receiving input and the driving output of such a path,
S its slack and A the top's wire allowance, the two budgets can be taken
together only where B_in + B_out >= T_in + T_out + S + A. Each was derived as
its own T plus the 25 ps allowance, which holds this only where S is at
most 25 ps, and the banks' ``wr_ready`` outputs missed their budget by 20.0 to
28.1 ps on that top while ``u_fill``'s ``bank_wr_ready`` met its own by
64.5 ps. The next section gives the split that the derivation now makes.

Paths between partitions
------------------------

``scripts/write_budgets.py`` now splits the slack of each path from one
partition into another between its two ends. ``make report-budgets`` writes,
for each mode and corner, a table of every partition pin
(``build/checks/budgets/MODE.CORNER.pins.tsv``) with its worst arrival after
its partition's reference, its slack, and, for an input, the partition output
that drives it, traced back through the top's buffers and inverters. The
top's own time D between such a pair is the input's arrival less the output's.
With P the period less the setup uncertainty and A the 25 ps allowance, the
two partitions together may take P - D - A of the path, so the budgets must
hold B_out + B_in >= P + D + A, D being the largest of the group pair at SS
after the clocks' moves to their aims. Each end's maximum budget is its
outside time plus an extra of A, or of half of what the sum needs beyond the
two outside times where that is more: on a single path that is half of S + A,
S being its slack, so each partition is granted (S - A) / 2 of the slack in
place of S - A each. Hold at FF goes the same way with the hold uncertainty H:
B_out + B_in <= H + D - A' with A' = 15 ps, D the smallest of the pair, and
each minimum budget at least A' below its outside time.

On such a path the other end's move to its aim counts too: a driving
partition whose clock moves later launches later, so its receiving input's
outside time grows by that move, and a receiving partition whose clock moves
later leaves the driving output that much more time. Up to this change only
each instance's own move was counted.

``tests/test_write_budgets.py`` checks the split on small tables, both the
case where the slack is shared and the tight case where each end keeps its
allowance, the moves at both ends, and that a missing pin table or a driver
without a row stops the script. The split has not yet been applied: the
budgets in the partitions' constraints are still those of run
20261222-budget-derivation.

The release top
---------------

On the release 1.1 top (run 20261223-release-1.1-make-signoff, the top's
flow at commit 93dbfcb, read with sign-off's netlists and extraction),
``make report-budgets`` traced 1,672 partition inputs to a driving partition
output (each bank's write, kill, flush and invalidation ports and
``u_fill``'s ``bank_wr_ready`` and ``bank_walk_done``, all of them), and
gave:

.. list-table::
   :header-rows: 1

   * - Group rows below their budget (of 346)
     - Release 1.0 (run 20261221-release)
     - Last top before (run 20261223-release-1.1-one-end-budgets)
     - Release 1.1
   * - Setup at SS
     - most groups (budgets by estimate)
     - 13 (worst -30.1 ps, ``u_bank1/wr_ready``)
     - 9 (worst -14.2 ps, ``u_fill/scan_out``; the banks' ``wr_ready``
       -11.7 and -6.9 ps)
   * - Hold at FF
     - 0 against minimum budgets of 0 ps
     - 18 (worst -24.5 ps, ``u_fill/flush_req``)
     - 15 (worst -10.0 ps, ``u_fill/bank_wr_valid``)

Every path through these pins closes on the views (worst setup +25.9 ps on
``u_fill/snoop_valid``, worst hold +15.4 ps on ``u_fill/evict_valid``); the
rows below their budget rest on time inside the partitions, which is what
the budgets are to rule out. The target of no such row is missed after three
attempts.

``scripts/write_budgets.py`` was run on these tables into a scratch copy of
the flow folder, not into the repository. On 72 of its 148 group rows a
path between partitions raised the extra above the plain allowance. Some of
them (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Maximum now / derived
     - Minimum now / derived
     - Extra at SS / FF
   * - ``wr_data`` into a bank
     - 770 / 915
     - 55 / 35
     - 181.7 / 53.4
   * - ``bank_wr_data`` out of ``u_fill``
     - 760 / 855
     - 50 / 5
     - 181.7 / 53.4
   * - ``wr_ready`` out of a bank
     - 740 / 840
     - 75 / -15
     - 86.1 / 101.7
   * - ``bank_wr_ready`` into ``u_fill``
     - 490 / 525
     - 125 / 40
     - 86.1 / 101.7
   * - ``kill_paddr`` into a bank
     - 590 / 625
     - 70 / 20
     - 70.5 / 70.2
   * - ``bank_kill_paddr`` out of ``u_fill``
     - 1,000 / 1,020
     - 60 / 30
     - 70.5 / 70.2

Each pair now takes the path's slack less one allowance between its two
ends, so both partitions get less room than their present budgets give
them; whether they still close on such budgets is open until they are
rebuilt on them.

``make report-budgets`` takes the same reference: the partition's clock pin,
midway between early and late, plus the view's midway latency at the slew that
the pin sees (``flow/scripts/view_latency.tcl``). Until this release it added
the view's first latency, the late one without derates at 20 ps, which stood
8 to 10 ps later than the registers that flat timing read.

Checks
------

The same numbers stand in ``flow/LEVEL/constraints/LEVEL.budgets.toml`` as the
partition's own port limits, for its sign-off configuration to include beside
the locked limits, so that an early run holds the constraints to them.

``make report-budgets`` writes the table above for every partition and port
group, in both modes, to ``build/checks/budgets/`` (``budgets.tsv`` and
``budgets.rpt``), with each group's outside time in the tables of each mode
and corner (``func.SS.tsv`` and so on).
Whether the sums close across the levels shows only in flat timing of the
levels together. ``make report-flat-boundaries`` reports the worst flat path
across each boundary to ``build/checks/boundaries/``, with the full path in
each corner's ``paths.rpt``. On the release layout of run 20261221-release
(the top's flow at commit de833c7), it gave the following, with the worst of
the four banks where a boundary has one per bank.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup endpoint
   * - lookup into a bank
     - 311.9 (``u_bank3``)
     - 43.7 (``u_bank1``)
     - ``u_bank3/r_key[2]``
   * - bank to the return registers
     - 246.7 (``u_bank3``)
     - 62.0 (``u_bank2``)
     - ``u_return0.uop_data[225]``
   * - fill ports into ``u_fill``
     - 3.8
     - 72.8
     - ``u_fill/u_path.u_skid.u_gate.u_icg/ENA``
   * - ``u_fill`` to a bank's write port
     - 59.2 (``u_bank1``)
     - 96.0 (``u_bank2``)
     - ``u_bank1/u_queue.entry_valid[5]``
   * - ``u_fill`` to a bank's kill port
     - 27.3 (``u_bank3``)
     - 100.7 (``u_bank2``)
     - ``u_bank3/u_valid.valid_bits[7]``
   * - snoop ports into ``u_fill``
     - 33.5
     - 20.7
     - ``u_fill/u_engine.kill_paddr[26]``
   * - eviction ports into ``u_fill``
     - 15.3
     - 44.4
     - ``u_fill/u_engine.kill_paddr[43]``
