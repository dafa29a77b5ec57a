Release 1.1 build: budget views bounded at one end, hold repair with a delay cell
==================================================================================

The fourth part of the release 1.1 work, in the main build folder with
``FLOW_CORES`` = 4. It builds the top on budget views that bound a path between
two partitions at its receiving input only, and rebuilds the bank from its tree
with a hold repair that reaches its margin. What is below was run or read;
where a result is still missing it says so.

Budget views bounded at one end
-------------------------------

The first top on budget views (run 20261223-release-1.1-budget-views) bounded
both ends of a path from one partition into another. Each end's budget had been
derived from the same routed path and counts the other end's real time, so the
path's own time was taken twice, and the repair after the tree missed the
bounds by 306 ps. ``scan_en`` was bounded by its functional budget, which the
flow leaves free. Commit c2a62c6 leaves the outputs into another partition and
the scan ports with the view's own tables (``--free-inputs``,
``--free-outputs``; a pattern that matches no pin stops the script, and the
unit test covers both).

The top was built from its floorplan on these views (flow of commit c2a62c6,
ECO on budget views as well). After the tree:

.. code-block:: text

   post_cts: u_fill/clk at 309.7 ps with 4 delay buffers, registers at 506.1 ps (view 196.4, target 511.6)
   post_cts: u_bank3/clk at 196.1 ps with 0 delay buffers, registers at 448.1 ps (view 252.0, target 451.6)
   post_cts: u_bank0/clk at 221.9 ps with 1 delay buffers, registers at 473.7 ps (view 251.9, target 471.6)
   post_cts: 2768 hold buffers
   post_cts: after repair, slow setup -50.3 ps (tns -152.5), hold 27.3 ps
   post_cts: after repair, fast setup 237.2 ps (tns 0.0), hold -45.3 ps

The misses left are on bounds only: ``fill_ready``, ``evict_ready`` and
``snoop_ready`` (``u_fill``'s bounded clock-to-output and the top's own output
delay of 625 and 675 ps, -50.3 to -29.2 ps), and hold into ``u_fill`` at
``flush_req`` (-45.3 ps) and ``fill_valid`` (-16.3 ps). At ``flush_req`` the
path from ``u_csr.flush_req`` had 61.9 ps of setup against its bound, less than
the hold miss and the 40 ps setup margin together, so repair left it. Global
routing's first pass had 4,152 nets with overflow (3,790 in the first
budget-view top) and the detailed router ended with 2 markers, one short on M6
between ``net14128`` and the ``u_bank1`` obstruction and VSS at
(366.07, 170.82). The final report on the partitions' own views read setup
+13.8 ps and hold +0.1 ps, 20,329 cells, 2,301.1 um2 and 8.22 mW for the top
alone.

``make report-budgets`` on that layout, against run 20261223-release-1.1-eco:

.. list-table::
   :header-rows: 1

   * - Group rows (of 346)
     - Release 1.1 ECO run
     - This run
   * - Negative setup margin at SS
     - 45 (worst -79.7 ps)
     - 9 (worst -29.5 ps, ``shift`` ``u_fill/evict_valid``)
   * - Negative hold margin at FF
     - 12
     - 6 (worst -24.7 ps, ``u_fill/flush_req``)

.. code-block:: text

   BUDGET table 346 groups, worst setup 9.7 ps (func u_fill/evict_valid), worst hold 11.9 ps (func u_bank0/scan_in)
   BUDGET table worst setup margin -29.5 ps (shift u_fill/evict_valid)
   BUDGET table worst hold margin -24.7 ps (func u_fill/flush_req)

Six of the nine setup rows are the banks' ``wr_ready`` outputs into
``u_fill`` (-20.0 to -28.1 ps). Those outputs are free on the budget views, and
the receiving input ``bank_wr_ready`` met its budget. Their miss shows the
derivation's own fault. The budget at each end of a path between two
partitions was derived from the other end's real time plus the allowance, so
both ends are granted the path's whole slack, and the two budgets cannot be
taken together where the slack exceeds the two allowances. The slack of such a
path has to be split between its ends in ``scripts/write_budgets.py``; that
and the rebuild of both partitions that it brings have not been done.

``make report-flat-boundaries`` (flat timing, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - Boundary
     - Release 1.1 ECO run
     - This run
   * - fill ports into ``u_fill``
     - +14.4
     - +52.8
   * - eviction ports into ``u_fill``
     - +15.6
     - +7.5 (``u_engine.evict_line[16]``)
   * - snoop ports into ``u_fill``
     - not listed
     - +19.0
   * - worst hold at FF across a boundary
     - not listed
     - +31.4 (eviction)

The eviction boundary got worse. The top takes 19.5 ps more than
``u_fill``'s ``evict_valid`` budget in ``func`` (29.5 ps in ``shift``), where
the budget view bounded it, so the top's own path to that port grew after the
tree's repair, which is the last timing repair that the top gets before its
ECO. It was not read further.

Clock balance
-------------

``make check-clock-balance`` failed at SS on this layout:

.. code-block:: text

   CLOCK func SS u_bank0 registers +36.8 ps after the top's, aim +20.0, off by +16.8
   CLOCK func SS u_bank1 registers +32.4 ps after the top's, aim +20.0, off by +12.4
   CLOCK func SS u_bank2 registers +22.4 ps after the top's, aim +0.0, off by +22.4
   CLOCK func SS u_bank3 registers +23.2 ps after the top's, aim +0.0, off by +23.2
   CLOCK func SS u_fill registers +81.7 ps after the top's, aim +60.0, off by +21.7

Against the tree stage's own estimate, the top's registers came 14.0 ps
earlier (437.6 against 451.6 ps), ``u_bank2``, ``u_bank3`` and ``u_fill``
11.9 to 13.2 ps later, and ``u_bank0`` and ``u_bank1`` within 2 ps. The top's
ECO measured the same offsets on its extraction, chose seven flavor swaps that
took the largest offset below 10 ps, and undid six of them, since each made the
worst hold at FF worse while it was already negative. That worst hold was a
miss of the budget views' bounds (``u_fill/flush_req``), which no clock swap can
mend. The ECO now takes the partitions' own views, as sign-off does
(``FLOW_BUDGET_STAGES_klamath_uoc`` ends at the route).

Bank hold repair after the tree
-------------------------------

The bank's repair after the tree had been taken to loop on one scan input
(``u_valid.valid_bits[249]/SI``, -0.04 ps). A probe on the bank's tree database
showed that it does not. About 4,570 pins start short of the 20 ps margin at FF
(2,229 scan inputs from registers, mostly from the gated trees into
``clk_regs``, which stands about 20 ps later at FF, 204 SRAM write data pins
with 50 ps of hold time, 66 port inputs), together by about 150 ns, and a
BUFx2 gives about 12 ps at FF. Repair spent its 37% limit with 2,503 pins still
short. The listing after RSZ-0060 took the margin in the wrong unit and printed
one pin. On a copy of the tree, HB4xp67 (about 35 ps at FF) allowed for hold
repair only brought every pin to 20 ps with 4,445 cells.

Commit 951210a repairs setup and hold in separate calls, allows the level's
``HOLD_BUFFER_CELL`` for the hold calls, repairs hold a second time on the legal
placement, fails the stage at the buffer limit, and lists the pins short of the
margin on every run. The bank's tree stage with it:

.. code-block:: text

   post_cts: before repair, slow setup -97.8 ps (tns -3885.5), hold -41.5 ps
   post_cts: 4451 hold buffers (HB4xp67_ASAP7_75t_R 4446 BUFx2_ASAP7_75t_R 5)
   post_cts: after repair, slow setup -3.8 ps (tns -8.5), hold 42.7 ps
   post_cts: after repair, fast setup 240.4 ps (tns 0.0), hold 20.0 ps

against 6,335 BUFx2 and -0.1 ps at FF before (run 20261222-release-1.1).

The bank's routed ECO then found the hold that the tree stage left:

.. code-block:: text

   eco: after 146 swaps, slow setup 12.2 ps (tns 0.0), hold 28.4 ps
   eco: after 146 swaps, fast setup 246.6 ps (tns 0.0), hold 8.1 ps
   eco: after 15 hold swaps, slow setup 12.2 ps (tns 0.0), hold 28.4 ps
   eco: after 15 hold swaps, fast setup 246.6 ps (tns 0.0), hold 12.2 ps
   eco: 1 data pins still short of the hold margin at FF: {r_key[37]$_DFF_P_/D}

The ECO before this change swapped 833 launching registers and buffered 698
pins, and its route did not finish clean. This one's incremental route ended
with 0 router markers after its third iteration. Sign-off
(``build/signoff/uoc_bank``):

.. code-block:: text

   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS  0.01258 ns (at least 0), kill_paddr[16] to u_valid.valid_bits[145]$_SDFF_PN0_/D
   hold/func/FF   0.013859 ns (at least 0), req_offset[1] to r_key[36]$_DFF_P_/D
   hold/shift/FF  0.013859 ns (at least 0), req_offset[1] to r_key[36]$_DFF_P_/D
   HOLD uoc_bank 6_final 4452 hold buffers (scan 3736, input 90, output 0, data 626), 19589 cells, 3227.0 um2

.. list-table::
   :header-rows: 1

   * - ``uoc_bank``
     - Release 1.0
     - Layout of commit b1c035d
     - This run
   * - Setup at SS
     - +2.4 ps
     - +17.8 ps
     - +12.6 ps
   * - Hold at FF, both modes
     - +2.8 ps, flavor swaps on capture clocks
     - +5.2 ps
     - +13.9 ps, no capture clock swapped
   * - Hold buffers
     - not counted here
     - 6,435
     - 4,452 (4,446 HB4xp67)
   * - Cell area
     - 3,318.4 um2
     - 3,240.2 um2
     - 3,227.0 um2
   * - Power at TT
     - 32.29 mW
     - 32.25 mW
     - 32.23 mW

The release's hold target of +10 ps at FF is met at the bank's own sign-off.
A second sign-off run with ``--record`` gave SIGNOFF PASS (28 checks, the
record written, not compared) and wrote the bank's figures into
``runs/signoff.csv``.
Flat timing with this bank has not been run.

``u_fill`` from its tree
------------------------

``u_fill``'s tree stage runs the same script, so it was rebuilt from its tree
too (flow of commit 3aa824e, its own settings unchanged: BUFx2 and 10 ps).
Repair after the tree gave 1,853 hold buffers and hold +10.0 ps at FF; the
ECO swapped 339 cells (258 for hold) and buffered 143 pins, and its route
ended with 0 router markers (1 before, on ``rst_n`` and ``clk``). Sign-off
(``build/signoff/uoc_fill``, not recorded):

.. code-block:: text

   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS  0.006662 ns (at least 0), fill_data[215] to u_path.u_f1.q[215]$_DFF_P_/D
   hold/func/FF   0.003654 ns (at least 0), snoop_paddr[9] to u_engine.snoop_line[9]$_DFFE_PP_/D

The ECO had listed ``u_engine.snoop_line[9]`` among the pins that keep their
hold miss, with 22.3 ps of setup at SS, too little for a buffer. Hold is
therefore +3.7 ps against +6.5 ps on the layout before, for the fifth attempt
at the +10 ps target; cell area 1,583.1 um2 and power 9.74 mW at TT.

The top with its ECO on the partitions' own views
-------------------------------------------------

Commit 951210a changed the script that the top's tree stage also runs, so the
second build of the top (flow of commit 3aa824e, on the same partition views
as the first) started again from its tree, which gave the same figures as in
the first build (-50.3 ps and -45.3 ps on the bounds). Its ECO on the
partitions' own views:

.. code-block:: text

   eco: u_bank0 registers +19.4 ps from their aim at SS
   eco: u_bank2 registers +26.2 ps from their aim at SS
   eco: u_fill registers +23.2 ps from their aim at SS
   eco: 4 clock buffers change flavor for the balance, largest offset 3.8 ps: u_bank0 -3.8, u_bank1 -0.1, u_bank2 +3.1, u_bank3 +3.5, u_fill -0.0
   eco: after 0 hold swaps, slow setup 3.3 ps (tns 0.0), hold 14.3 ps
   eco: after 0 hold swaps, fast setup 210.7 ps (tns 0.0), hold 5.4 ps

The detailed router ended with 22 markers, all on the net of the micro-op
port ``uop0_count[0]``, whose pin stood 0.03 um from ``u_fill``'s west edge
in the 1.42 um channel beside ``u_bank2``; the wire left M7 there and shorted
the partitions' obstructions on M2 to M6. Commit b221efd moves the south
port window 1 um inside ``u_fill`` (a probe of the port placement put
``uop0_count[0]`` at x = 153.73 um); no top has been built with it. The final
report read setup +3.3 ps and hold +5.1 ps on the views, 20,291 cells,
2,297.3 um2 and 8.21 mW for the top alone.

The checks below ran on this top with the new ``u_fill`` layout and the
bank's older one (commit b1c035d), while the top was built on the older
``u_fill`` views, so the flat figures mix two ``u_fill`` builds.

.. code-block:: text

   CLOCK func SS u_bank0 registers +11.5 ps after the top's, aim +20.0, off by -8.5
   CLOCK func SS u_bank1 registers +14.4 ps after the top's, aim +20.0, off by -5.6
   CLOCK func SS u_bank2 registers -1.4 ps after the top's, aim +0.0, off by -1.4
   CLOCK func SS u_bank3 registers -1.0 ps after the top's, aim +0.0, off by -1.0
   CLOCK func SS u_fill registers +56.6 ps after the top's, aim +60.0, off by -3.4
   BUDGET table worst setup margin -30.1 ps (func u_bank1/wr_ready)
   BUDGET table worst hold margin -24.5 ps (func u_fill/flush_req)
   BOUNDARY func SS setup 19 of 19 boundaries timed, worst slack -0.4 ps (snoop into u_fill), 0 drivers unannotated

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 ECO run
     - First top of this run (ECO on budget views)
     - Second top (ECO on own views)
   * - ``make check-clock-balance`` at SS
     - fails, banks +12.9 to +16.1 ps
     - fails, +12.4 to +23.2 ps
     - passes, -8.5 to -1.0 ps
   * - Budget rows with negative setup margin
     - 45 (worst -79.7 ps)
     - 9 (worst -29.5 ps)
     - 13 (worst -30.1 ps)
   * - Budget rows with negative hold margin
     - 12
     - 6 (worst -24.7 ps)
     - 18 (worst -24.5 ps)
   * - Flat setup at SS, fill / eviction / snoop into ``u_fill``
     - +14.4 / +15.6 / not listed
     - +52.8 / +7.5 / +19.0
     - +22.8 / +18.6 / -0.4
   * - Top's router markers
     - 0
     - 2
     - 22

Bringing the partitions to their aim at SS moved them earlier against the
top's registers by 15 to 25 ps, and the partitions' outputs into the top's
return registers (``res_count``, ``res_next``) and ``u_fill``'s
``snoop_ready`` and ``walk_busy`` now take less than their minimum budgets at
FF, where the banks still land 15 to 38 ps after their aim. The budgets were
derived on a top whose partitions stood 12 to 23 ps late at SS, so they count
that lateness. Budgets derived on a balanced top, with the slack of the paths
between partitions split, are the next step. Flat timing (``make
check-flat-timing``) was not run on either top.

Not run
-------

- ``make check-flat-timing`` on either top, top sign-off, ``make check-own``,
  a fresh clone's ``make signoff``, ``--release`` and ``--record``.
- The budget derivation on either top.
