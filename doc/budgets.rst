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

How we split a path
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

We allow 0.6 ps per um of Manhattan distance for a repeated M6 or M7 wire at
SS, port buffers included. Distances are measured on the top's floorplan
(Klamath-UOC floorplan) from pin window to pin window. The allowance is an
estimate until the top is placed, and the top's flat timing checks the sums.

Bank ports
----------

The last two columns come from the top timed with the partitions' views at
run 20261221-release (see Layout against the budgets below). Each is the worst
of the four banks over the ports of the row.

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
     - -132.5
     - 277.2 / 42.4
   * - ``res_*``
     - C to the top's X registers
     - 140 um of wire 84, crossbar into two slots 250, X setup 40,
       margin 226
     - out 600
     - 610
     - -126.7
     - 247.2 / 87.3
   * - ``wr_*``
     - ``u_fill`` F3 to the write queue
     - fill part 430, 200 um of wire 120
     - in 550
     - 660
     - -190.0
     - 52.4 / 103.2
   * - ``wr_ready``
     - queue to ``u_fill``
     - 200 um of wire 120, fill part 580
     - out 700
     - 510
     - 1.8
     - 213.7 / 193.3
   * - ``kill_*``, ``flush``, ``inv_*``
     - ``u_fill`` engine to the queue and valid bits
     - fill part 380, 200 um of wire 120
     - in 500
     - 710
     - -140.6
     - 35.8 / 117.2
   * - ``walk_done``
     - walk to ``u_fill``
     - 200 um of wire 120, fill part 580
     - out 700
     - 510
     - 215.4
     - 434.6 / 157.9
   * - ``rst_n``
     - top reset tree leaf to the bank's reset register
     - leaf clock to output 70, 250 um of wire 150, margin 380
     - in 600
     - 610
     - 170.4
     - 565.1 / 42.8
   * - ``scan_*``
     - scan ports, static in functional mode
     - a fifth of the period, as at the top
     - 250
     - 960
     - -321.3
     - 385.7 / 40.5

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
     - -172.9
     - 4.2 / 78.0
   * - ``fill_ready``
     - F1 control to the east pins
     - 275 um of wire 165, margin 30, specification 625
     - out 820
     - 390
     - -116.3
     - 70.5 / 240.5
   * - ``snoop_*``, ``evict_*`` inputs
     - north pins to the engine
     - specification 675, 260 um of wire down the spine 156, margin 29
     - in 860
     - 350
     - -70.1
     - 5.2 / 20.6
   * - ``snoop_ready``, ``evict_ready``
     - engine to the north pins
     - 260 um of wire 156, margin 29, specification 675
     - out 860
     - 350
     - -80.8
     - 85.3 / 229.4
   * - ``bank_wr_*``
     - F3 to the bank queues
     - 200 um of wire 120, bank part 660
     - out 780
     - 430
     - -184.7
     - 52.4 / 103.2
   * - ``bank_wr_ready``, ``bank_walk_done``
     - banks to the fill path and engine
     - bank part 510, 200 um of wire 120
     - in 630
     - 580
     - 176.5
     - 213.7 / 157.9
   * - ``bank_kill_*``, ``bank_flush``, ``bank_inv_*``
     - engine to the banks
     - 200 um of wire 120, bank part 710
     - out 830
     - 380
     - -160.9
     - 35.8 / 117.2
   * - ``flush_req``
     - top control register to the engine
     - register 70, 250 um of wire 150, margin 380
     - in 600
     - 610
     - 324.2
     - 320.8 / 124.3
   * - ``walk_busy``
     - engine to the top status register
     - 250 um of wire 150, register setup 40, margin 410
     - out 600
     - 610
     - -3.0
     - 399.1 / 317.4
   * - ``rst_n``
     - top reset tree leaf
     - as for the bank
     - in 600
     - 610
     - 302.1
     - 654.8 / 107.5
   * - ``scan_*``
     - scan ports
     - a fifth of the period
     - 250
     - 960
     - -347.5
     - 382.3 / 53.2

Every fill port that continues a top pin gets the specification's budget plus
the wire, which leaves ``u_fill`` about 350 to 390 ps. That is enough for a
port register, not for logic in front of it.

Scan shift
----------

In ``shift`` both clocks run at 10 ns and every port of every level gets a
fifth of the period (2,000 ps) each way, as the specification gives the top.

Layout against the budgets
--------------------------

We measure the budgets on the top's layout timed with the partitions' views,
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

The figures above are from run 20261221-release. What they show:

* The top's wires take far more than the 0.6 ps per um that we allowed. The
  write bus from ``u_fill`` to ``u_bank0`` arrives 190 ps later than its
  550 ps budget, and the fill, lookup and kill buses miss theirs by 130 to
  175 ps. The result's control bits of ``u_bank3`` miss by up to 127 ps.
* ``u_fill``'s registers sit 54 to 61 ps after the banks' at SS (553.7 ps
  against 492.7 to 500.0 ps), where the intended partition skews give 40 to
  60 ps. That skew counts against every bank input that ``u_fill`` drives.
* Every path closes. The closest are ``fill_data[106]`` into ``u_fill`` with
  4.2 ps of setup at SS and ``evict_paddr[35]`` with 5.2 ps. Both rest on
  ``u_fill``, because the top takes up to 172.9 ps more than the fill port's
  budget (``fill_data[33]``) and 51.6 ps more on ``evict_paddr[35]``. Flat
  timing gives 1.8 ps and 2.7 ps on the same boundaries.
* Two hold margins are below zero at FF, both of ``u_fill``
  (``evict_paddr`` -5.9 ps and ``snoop_valid`` -0.2 ps). The partition's own
  hold margin covers them, and the worst path hold slack across a partition
  pin is 20.6 ps, on ``snoop_valid``.

Note that these margins rest on the views. The SRAMs have a typical view only,
so figures through them are estimates.

Checks
------

The same numbers stand in ``flow/LEVEL/constraints/LEVEL.budgets.toml`` as the
partition's own port limits, for its sign-off configuration to include beside
the locked limits, so that an early run holds the constraints to them.

``make report-budgets`` writes the table above for every partition and port
group to ``build/checks/budgets/`` (``budgets.tsv`` and ``budgets.rpt``).
Whether the sums close across the levels shows only in flat timing of the
levels together. ``make report-flat-boundaries`` reports the worst flat path
across each boundary to ``build/checks/boundaries/``, with the full path in
each corner's ``paths.rpt``. At run 20261221-release it gave the following,
with the worst of the four banks where a boundary has one per bank.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup endpoint
   * - lookup into a bank
     - 272.3 (``u_bank3``)
     - 44.8 (``u_bank1``)
     - ``u_bank3/r_ppage[21]``
   * - bank to the return registers
     - 251.6 (``u_bank3``)
     - 75.3 (``u_bank1``)
     - ``u_return0.uop_data[162]``
   * - fill ports into ``u_fill``
     - 1.8
     - 78.9
     - ``u_fill/u_path.u_f1.q[106]``
   * - ``u_fill`` to a bank's write port
     - 51.1 (``u_bank1``)
     - 94.3 (``u_bank2``)
     - ``u_bank1/u_queue.entry_valid[5]``
   * - ``u_fill`` to a bank's kill port
     - 34.2 (``u_bank0``)
     - 109.9 (``u_bank2``)
     - ``u_bank0/u_valid.valid_bits[7]``
   * - snoop ports into ``u_fill``
     - 49.8
     - 21.5
     - ``u_fill/u_engine.kill_paddr[17]``
   * - eviction ports into ``u_fill``
     - 2.7
     - 37.2
     - ``u_fill/u_engine.kill_paddr[35]``
