Partition budgets derived from the routed top
=============================================

Release 1.0's partitions were signed off against port budgets that the
routed top does not meet. We rebuilt release 1.0 on this machine and derived
every partition port group's budgets from its routed, extracted top. The
partitions have not yet been rebuilt against them.

Release 1.0 rebuilt
-------------------

The build folder of earlier runs was gone, so ``make -j2 finish`` ran at
commit 83761b0 in a checkout of its own (``FLOW_BUILD=build/flow10``), from
synthesis to GDS at every level, ECO stages included. It began at 10:39 and
ended at 14:25 (UTC, 2026-12-22). Detailed routing took 96 minutes for
``uoc_bank`` and 75 minutes for the top, against 35 and about 20 minutes in
run 20261222-make-signoff. ``make report-budgets`` on it gave the figures of
release 1.0 again:

.. code-block:: text

   BUDGET func SS setup 168 of 173 groups timed, worst setup slack 6.3 ps at u_fill/fill_valid
   BUDGET func FF hold 168 of 173 groups timed, worst hold slack 19.6 ps at u_fill/snoop_valid
   BUDGET shift SS setup 173 of 173 groups timed, worst setup slack 7080.6 ps at u_bank2/scan_en
   BUDGET shift FF hold 173 of 173 groups timed, worst hold slack 18.2 ps at u_fill/snoop_valid

Sign-off did not run on this build.

Derivation
----------

``scripts/budget_slack.tcl`` now runs in each mode as well as each corner
(``BUDGET_MODE``). For each partition pin it reports the time that the top
takes outside the partition, against the partition's reference (its clock
pin's arrival plus the view's mean register latency):

* for an input, the data arrival at the pin after the reference,
* for an output, the reference plus the period less the setup uncertainty
  less the required time at the pin at SS, and the reference plus the hold
  uncertainty less the hold required time at FF.

This is the budget at which the margin would be zero. Each group takes the
latest of its pins at SS and the earliest at FF, over all four banks for
``uoc_bank``. ``scripts/write_budgets.py`` then writes the BUDGETS section of
each partition's SDC in both modes and its ``budgets.toml``:

* maximum budget: the latest outside time plus 25 ps, rounded up to 5 ps,
* minimum budget: the earliest outside time less 15 ps, rounded down to 5 ps.

At SS each instance's reference is first moved from where its clock landed
to its aim, the top registers' mean plus its intended skew, because the next
top is to be balanced to the aim. On this build the banks landed 11.7 to
14.5 ps after the top's registers and ``u_fill`` 67.2 ps after them (aims 20,
20, 0, 0 and 60 ps). At FF the reference stays where it landed, and the
15 ps allowance covers the move. A group that the top does not time in a mode
(``scan_en`` in ``func``) keeps its maximum, and takes the minimum of the
other mode, since the wire is the same.

Before and after, functional mode
---------------------------------

In ps. The outside times are the latest at SS and the earliest at FF, with
the SS reference at the aim.

.. code-block:: text

   level     group            direction  max_before  max_after  min_before  min_after  outside_max  outside_min
   uoc_bank  flush            input      500         500        0           80         471.5        98.4
   uoc_bank  inv_index        input      500         615        0           90         588.2        107.8
   uoc_bank  inv_mask         input      500         575        0           105        545.2        121.1
   uoc_bank  inv_valid        input      500         435        0           85         405.4        103.4
   uoc_bank  kill_paddr       input      500         590        0           70         564.3        85.8
   uoc_bank  kill_page        input      500         620        0           110        591.7        129.5
   uoc_bank  kill_valid       input      500         460        0           105        433.0        121.6
   uoc_bank  req_offset       input      600         735        0           10         707.2        29.2
   uoc_bank  req_ppage        input      600         700        0           -10        670.8        6.2
   uoc_bank  req_set          input      600         710        0           -5         684.4        14.2
   uoc_bank  req_tag          input      600         735        0           -5         708.1        14.6
   uoc_bank  req_valid        input      600         610        0           10         582.0        26.2
   uoc_bank  res_count        output     600         255        0           35         227.0        53.4
   uoc_bank  res_data         output     600         385        0           20         355.6        35.0
   uoc_bank  res_forced       output     600         755        0           85         728.0        103.0
   uoc_bank  res_hit          output     600         735        0           80         706.5        99.8
   uoc_bank  res_next         output     600         255        0           20         227.3        36.9
   uoc_bank  res_valid        output     600         670        0           85         642.5        103.3
   uoc_bank  rst_n            input      600         480        0           10         451.4        26.3
   uoc_bank  scan_en          input      250         250        0           -5         -            -
   uoc_bank  scan_in          input      250         605        0           -10        576.1        8.8
   uoc_bank  scan_out         output     250         615        0           105        587.3        122.3
   uoc_bank  walk_done        output     700         570        0           55         542.0        70.7
   uoc_bank  wr_count         input      550         680        0           95         653.4        112.0
   uoc_bank  wr_data          input      550         770        0           55         744.6        72.1
   uoc_bank  wr_next          input      550         705        0           95         675.6        114.7
   uoc_bank  wr_offset        input      550         665        0           85         635.3        102.8
   uoc_bank  wr_ppage         input      550         685        0           85         655.3        102.2
   uoc_bank  wr_ready         output     700         740        0           75         710.7        91.5
   uoc_bank  wr_set           input      550         740        0           85         711.1        100.0
   uoc_bank  wr_tag           input      550         710        0           80         683.7        99.5
   uoc_bank  wr_valid         input      550         595        0           180        569.0        196.9
   uoc_bank  wr_way           input      550         665        0           110        637.6        126.8
   uoc_fill  bank_flush       output     830         965        0           110        939.6        125.5
   uoc_fill  bank_inv_index   output     830         965        0           125        937.5        144.2
   uoc_fill  bank_inv_mask    output     830         815        0           110        788.2        127.4
   uoc_fill  bank_inv_valid   output     830         755        0           135        728.1        151.0
   uoc_fill  bank_kill_paddr  output     830         1000       0           60         975.0        78.5
   uoc_fill  bank_kill_page   output     830         905        0           105        876.1        122.0
   uoc_fill  bank_kill_valid  output     830         885        0           85         855.5        100.3
   uoc_fill  bank_walk_done   input      630         505        0           105        476.0        124.3
   uoc_fill  bank_wr_count    output     780         635        0           75         608.6        93.1
   uoc_fill  bank_wr_data     output     780         760        0           50         734.8        68.2
   uoc_fill  bank_wr_next     output     780         645        0           80         616.2        98.6
   uoc_fill  bank_wr_offset   output     780         660        0           75         631.0        91.2
   uoc_fill  bank_wr_ppage    output     780         965        0           80         937.6        97.5
   uoc_fill  bank_wr_ready    input      630         490        0           125        463.6        140.3
   uoc_fill  bank_wr_set      output     780         945        0           80         915.3        99.6
   uoc_fill  bank_wr_tag      output     780         695        0           75         666.1        91.4
   uoc_fill  bank_wr_valid    output     780         780        0           110        753.0        127.1
   uoc_fill  bank_wr_way      output     780         765        0           90         738.6        109.7
   uoc_fill  evict_icidx      input      860         920        0           -5         892.5        12.6
   uoc_fill  evict_paddr      input      860         935        0           -10        905.3        6.3
   uoc_fill  evict_ready      output     860         940        0           165        912.2        181.3
   uoc_fill  evict_valid      input      860         875        0           15         850.0        32.1
   uoc_fill  fill_count       input      820         960        0           60         934.3        77.5
   uoc_fill  fill_data        input      820         1025       0           20         998.4        35.3
   uoc_fill  fill_icidx       input      820         965        0           40         938.9        56.8
   uoc_fill  fill_laddr       input      820         1045       0           40         1020.0       58.8
   uoc_fill  fill_next        input      820         980        0           55         951.1        74.9
   uoc_fill  fill_ppage       input      820         1005       0           35         976.3        54.7
   uoc_fill  fill_ready       output     820         915        0           165        886.5        181.4
   uoc_fill  fill_valid       input      820         855        0           40         828.8        56.0
   uoc_fill  flush_req        input      600         320        0           55         294.7        74.8
   uoc_fill  rst_n            input      600         410        0           85         381.7        101.4
   uoc_fill  scan_en          input      250         250        0           5          -            -
   uoc_fill  scan_in          input      250         525        0           5          496.9        21.1
   uoc_fill  scan_out         output     250         600        0           190        571.9        205.4
   uoc_fill  snoop_icidx      input      860         945        0           0          917.1        17.8
   uoc_fill  snoop_paddr      input      860         985        0           0          959.2        16.7
   uoc_fill  snoop_page       input      860         890        0           15         862.3        33.7
   uoc_fill  snoop_ready      output     860         950        0           200        924.3        217.0
   uoc_fill  snoop_valid      input      860         835        0           -15        805.4        0.7
   uoc_fill  walk_busy        output     600         565        0           235        536.9        253.4

The main changes:

* The write bus into the banks goes from 550 to 770 ps, the lookup from 600
  to 735 ps, the kill from 500 to 620 ps and the fill port into ``u_fill``
  from 820 to 1,045 ps. The result bus's data goes from 600 to 385 ps and
  its control bits to 755 ps.
* Minimum budgets go from 0 to 20 to 180 ps on most groups. The fill port's
  are 20 to 60 ps, where ``u_fill``'s own hold repair had padded every input
  against 0 ps. The lookup's and the eviction's are -10 to 10 ps, which asks
  a little more hold of the banks and ``u_fill`` than 0 ps did.
* In ``shift`` the functional groups take the same figures, and the scan
  ports 2,265 to 2,380 ps at most (the top gives its scan ports a fifth of
  the period, 2,000 ps, and adds its own wire).

What was not run
----------------

The partitions, the top and sign-off have not run with these budgets. A
trial of both partitions with them (``FLOW_BUILD=build/flow11``) reached
placement and then stopped at the clock tree stage, because its copy of the
checkout lacked the new ``flow/scripts/post_cts_repair.tcl``:

.. code-block:: text

   stage.py: /work/run11/flow/scripts/post_cts_repair.tcl, sourced in /work/run11/flow/scripts/post_cts.tcl, is missing

That is a fault of the copy, not of the committed flow, but the shared
post-CTS script has therefore not run yet. CI at commit f4ca292 placed both
partitions with the derived budgets, synthesized the top on their views, and
passed the early sign-off runs of every level (constraints against the
partitions' ``budgets.toml``), 13 of 13 steps in all. The trial was then restarted from its placed databases with the script in
place. ``u_fill``'s clock tree stage finished, and its repair after the tree
gave the following (the bank's repair was still running when the session
ended):

.. list-table::
   :header-rows: 1

   * - ``u_fill`` after the tree
     - Release 1.0 (rebuilt, 83761b0)
     - Derived budgets (trial)
   * - Before repair, SS setup / FF hold (ps)
     - -86.7 / -34.7
     - -95.2 / -31.7
   * - Hold buffers inserted (``RSZ-0032``)
     - 503
     - 838
   * - After repair, SS setup / FF setup / FF hold (ps)
     - +0.1 / +175.2 / +9.1
     - +0.1 / +81.5 / +9.8

The derived budgets did not reduce ``u_fill``'s hold buffers at the tree.
Repair inserted 335 more, and the cause has not been read from the paths. The
eviction and snoop ports now have minimum budgets of -10 to 15 ps, below the
0 ps they had, and the trial has not been routed. For comparison, at release
1.0 the bank's repair after the tree inserted 6,942 hold buffers and the top's
44.

Correction
----------

``RSZ-0032``'s figure is not the number of hold buffers that repair leaves.
Counted in the databases after the tree with ``make report-hold-buffers``
(``scripts/hold_buffers.tcl``, cells named ``hold*``), run
20261222-release-1.1 read for ``u_fill``:

.. code-block:: text

   HOLD uoc_fill 4_cts 2675 hold buffers (scan 1017, input 1204, output 0, data 454), 11329 cells, 1617.9 um2   (release 1.0, 83761b0)
   HOLD uoc_fill 4_cts 1850 hold buffers (scan 990, input 459, output 0, data 401), 10527 cells, 1560.9 um2    (derived budgets)

So the derived budgets did reduce ``u_fill``'s hold buffers at the tree, by
825 (31%), and those behind its input ports by 745 (62%). The statement
above that they did not is wrong.
