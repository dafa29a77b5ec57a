Placement of every level
========================

This is the first placement of all three levels: ``uoc_bank`` at a write-queue
depth of 8, ``uoc_fill``, and ``klamath_uoc`` on views of the two placed
partitions. Each level ran ``make place-LEVEL`` (synthesis, floorplan, scan
swap, placement with setup repair, scan stitching and detailed placement), and
``make report-place-LEVEL`` then timed the placed database at SS and FF with
ideal clocks and made a trial global route. The clock tree, routing and
extraction were not run, so every slack below is an estimate before the tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, synthesis / placed
     - Utilization
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Global-route overflow
   * - ``uoc_bank``
     - 13,117 / 14,687
     - 52.6%
     - -24.0, -1,084.2
     - -13.8
     - none, 22.7% used
   * - ``uoc_fill``
     - 8,258 / 8,838
     - 55.1%
     - +3.2, 0
     - +0.6
     - none, 23.3% used
   * - ``klamath_uoc``
     - 5,276 / 12,414
     - 79.0%, partitions included
     - -43.1, -452.7
     - +12.9
     - trial route did not finish, still overflowing

The synthesis counts include the SRAMs and, at the top, the five partition
instances. Every cell is LVT or RVT. No level uses SLVT.

.. code-block:: text

   uoc_bank     report: slow setup worst slack -24.0 ps, tns -1084.2 ps, hold worst slack 29.4 ps
   uoc_bank     report: fast setup worst slack 311.5 ps, tns 0.0 ps, hold worst slack -13.8 ps
   uoc_fill     report: slow setup worst slack 3.2 ps, tns 0.0 ps, hold worst slack 17.2 ps
   klamath_uoc  report: cell area 1874.6 um2, macro area 94328.2 um2, core 390.1 x 312.1 um, utilization 79.0%
   klamath_uoc  report: slow setup worst slack -43.1 ps, tns -452.7 ps, hold worst slack 38.5 ps
   klamath_uoc  [INFO GRT-0101] Running extra iterations to remove overflow.

Bank
----

The three worst paths run from ``kill_paddr`` through the compare with the
queue head to the valid bits that W2 would set. The kill arrives at 500 ps,
its budget, so the bank has 710 ps for the compare and the valid-bit update.

.. code-block:: text

   500.0  500.0 ^ input external delay
    98.0  625.6 ^ input176/Y (BUFx2_ASAP7_75t_R)           fanout 7, slew 189.6
   120.4  746.1 ^ place6560/Y (BUFx2_ASAP7_75t_R)
    ...
    43.2 1210.0 v _20219_/Y (OA221x2_ASAP7_75t_L)
                -24.0   slack (VIOLATED)   u_valid.valid_bits[31]

The input buffer drives seven loads at 190 ps of slew, and the two buffers
after the pin take about 220 ps before the compare starts. No fix has been
made yet.

The hold violation at FF (-13.8 ps) is before the clock tree and its hold
repair.

Top
---

The failing paths run from the fill pins on the east edge of the strip to
``u_fill`` at the south end of the spine, about 330 um.

.. code-block:: text

   625.0  625.0 v input external delay
    22.5  647.5 v fill_ppage[21] (in)
    41.5  688.9 v wire4524/Y (BUFx16f_ASAP7_75t_L)
   222.6  911.6 v u_fill/fill_ppage[21] (uoc_fill)        slew 672.0
  -341.6  868.4   library setup time
                -43.1   slack (VIOLATED)

Each net has one buffer, so the slew at the partition pin is 672 ps and the
view's setup time (342 ps) grows with it. The partition views carry no slew
limit on their pins, so repair leaves these nets alone. Two changes went in
before this run. Every net of the top is now held to the cells' 320 ps slew,
and the top's placement step buffers wires longer than 80 um ahead of the
setup repair. The log shows the buffering, and the setup repair then
removing buffers:

.. code-block:: text

   [INFO RSZ-0037] Found 2541 long wires.
   [INFO RSZ-0038] Inserted 2806 buffers in 2541 nets.
   [INFO RSZ-0059] Removed 169 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - Top, worst path into ``u_fill``
     - Slew at the pin (ps)
     - Setup WNS at SS (ps)
   * - before the slew limit and the buffering by length
     - 742
     - -51.6
   * - this run
     - 672
     - -43.1

The fill bus still needs repeaters planned in the band, placed by script
rather than left to repair.

Unchecked or failed
-------------------

* The top's trial global route did not finish, so congestion in the band and
  spine is not known.
* No clock tree, routing, extraction, DRC or LVS was run on any level.
* The fill partition's +3.2 ps is from ``bank_wr_ready`` into the round-robin
  pointers, with no margin for the tree.
* The top was placed on views of the placed partitions, not of routed ones.
* The top's placement log warns of two floating nets (RSZ-0020), which have
  not been traced yet.
* ``make check-floorplan-klamath_uoc`` on this database passed all 29 checks,
  among them 1,340 ports on their sides, the 11.880 um band and the four
  chains of the top.
