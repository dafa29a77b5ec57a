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

.. list-table::
   :header-rows: 1

   * - Ports
     - From, to
     - Outside the bank
     - Delay (ps)
     - Left in the bank (ps)
   * - ``req_*``
     - top P registers to R
     - P clock to output 70, bank select, conflict check and steering 330,
       120 um of wire 72, margin 128
     - in 600
     - 610
   * - ``res_*``
     - C to the top's X registers
     - 140 um of wire 84, crossbar into two slots 250, X setup 40,
       margin 226
     - out 600
     - 610
   * - ``wr_*``
     - ``u_fill`` F3 to the write queue
     - fill part 430, 200 um of wire 120
     - in 550
     - 660
   * - ``wr_ready``
     - queue to ``u_fill``
     - 200 um of wire 120, fill part 580
     - out 700
     - 510
   * - ``kill_*``, ``flush``, ``inv_*``
     - ``u_fill`` engine to the queue and valid bits
     - fill part 380, 200 um of wire 120
     - in 500
     - 710
   * - ``walk_done``
     - walk to ``u_fill``
     - 200 um of wire 120, fill part 580
     - out 700
     - 510
   * - ``rst_n``
     - top reset tree leaf to the bank's reset register
     - leaf clock to output 70, 250 um of wire 150, margin 380
     - in 600
     - 610
   * - ``scan_*``
     - scan ports, static in functional mode
     - a fifth of the period, as at the top
     - 250
     - 960

The kill is the longest one-cycle path between partitions: the bank must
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
   * - ``fill_*`` inputs
     - east pins to F1
     - specification 625, 275 um of wire from the strip 165, margin 30
     - in 820
     - 390
   * - ``fill_ready``
     - F1 control to the east pins
     - 275 um of wire 165, margin 30, specification 625
     - out 820
     - 390
   * - ``snoop_*``, ``evict_*`` inputs
     - north pins to the engine
     - specification 675, 260 um of wire down the spine 156, margin 29
     - in 860
     - 350
   * - ``snoop_ready``, ``evict_ready``
     - engine to the north pins
     - 260 um of wire 156, margin 29, specification 675
     - out 860
     - 350
   * - ``bank_wr_*``
     - F3 to the bank queues
     - 200 um of wire 120, bank part 660
     - out 780
     - 430
   * - ``bank_wr_ready``, ``bank_walk_done``
     - banks to the fill path and engine
     - bank part 510, 200 um of wire 120
     - in 630
     - 580
   * - ``bank_kill_*``, ``bank_flush``, ``bank_inv_*``
     - engine to the banks
     - 200 um of wire 120, bank part 710
     - out 830
     - 380
   * - ``flush_req``
     - top control register to the engine
     - register 70, 250 um of wire 150, margin 380
     - in 600
     - 610
   * - ``walk_busy``
     - engine to the top status register
     - 250 um of wire 150, register setup 40, margin 410
     - out 600
     - 610
   * - ``rst_n``
     - top reset tree leaf
     - as for the bank
     - in 600
     - 610
   * - ``scan_*``
     - scan ports
     - a fifth of the period
     - 250
     - 960

Every fill port that continues a top pin gets the specification's budget plus
the wire, which leaves ``u_fill`` about 350 to 390 ps. That is enough for a
port register, not for logic in front of it.

Scan shift
----------

In ``shift`` both clocks run at 10 ns and every port of every level gets a
fifth of the period (2,000 ps) each way, as the specification gives the top.

Checks
------

The same numbers stand in ``flow/LEVEL/constraints/LEVEL.budgets.toml`` as the
partition's own port limits, for its sign-off configuration to include beside
the locked limits, so that an early run holds the constraints to them.
Whether the sums close across the levels shows only in flat timing of the
levels together.
