Klamath-UOC runs
================

One row for each run of a level that decided something. Setup is the worst
slack at SS and hold the worse of SS and FF, both in ps and with ideal clocks
until the clock tree is built. Overflow is from a trial global route of the
placed cells. Area is the standard-cell area and the utilization of the
level's core as OpenROAD reports it. "Not run" means that the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 20261220-bank-depth
     - ``uoc_bank``, WQ_DEPTH 4
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 10,584 cells
   * - 20261220-bank-depth
     - ``uoc_bank``, WQ_DEPTH 8
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13,117 cells, 11,250.8 um2 with the SRAMs
   * - 20261220-place
     - ``uoc_bank``
     - placement
     - -24.0
     - -1,084.2
     - -13.8 (FF)
     - none
     - not run
     - 2,583.8 um2, 52.6%
   * - 20261220-place
     - ``uoc_fill``
     - placement
     - +3.2
     - 0
     - +0.6 (FF)
     - none
     - not run
     - 1,353.2 um2, 55.1%
   * - 20261220-place
     - ``klamath_uoc``
     - placement
     - -43.1
     - -452.7
     - +12.9 (FF)
     - not finished, still overflowing
     - not run
     - 1,874.6 um2, 79.0% with the partitions
   * - 20261220-klamath_uoc-place
     - ``klamath_uoc``, placed views, trial global route
     - placement
     - -43.1
     - -452.7
     - +12.9 (FF)
     - 34,130 (FastRoute, all on the return bus)
     - not run
     - 1,874.6 um2, 79.0% with the partitions
   * - 20261220-klamath_uoc-place
     - ``klamath_uoc``, placed views, 160 um fill repeaters
     - clock tree
     - -75.3
     - -184.6
     - -39.6 (FF)
     - not run, pin access stopped (DRT-0073)
     - not run
     - not recorded
   * - 20261220-klamath_uoc-place
     - ``klamath_uoc``, routed ``uoc_fill`` and placed ``uoc_bank`` views
     - global route
     - -154.8
     - -4,742.8
     - -73.2 (SS)
     - 9,250 (CUGR, 3,921 nets, in the band)
     - not run
     - 95,853 um2, 79% with the partitions
   * - 20261220-partition-cts
     - ``uoc_bank``
     - clock tree
     - +0.4
     - 0
     - +5.8 (FF)
     - not run
     - not run
     - 5,153 hold buffers
   * - 20261220-partition-cts
     - ``uoc_fill``
     - clock tree
     - +0.8
     - 0
     - +5.7 (FF)
     - not run
     - not run
     - 1,881 hold buffers
   * - 20261220-uoc_fill-route
     - ``uoc_fill``
     - GDS, views and sign-off (SIGNOFF PASS)
     - +0.5
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 1,587.8 um2, 61.4%
   * - 20261220-uoc_bank-route
     - ``uoc_bank``
     - detailed routing, stopped at iteration 6
     - +0.7
     - 0
     - +4.2 (FF)
     - 0
     - 6 router markers
     - 3,202.4 um2, 55.3%
   * - 20261220-klamath_uoc-route
     - ``klamath_uoc``, routed ``uoc_fill`` and placed ``uoc_bank`` views
     - detailed route, stopped in the fourth pass
     - -154.8 (global route)
     - -4,742.8
     - -73.2 (SS)
     - 9,250 (CUGR)
     - 893 router violations after the third pass
     - 95,853 um2, 79% with the partitions
   * - 20261220-uoc_bank-route
     - ``uoc_bank``, SRAMs apart, clock pin alone
     - global route
     - 0.0
     - 0
     - +5.6 (FF)
     - 0
     - not run
     - 3,167.4 um2, 55.2%
   * - 20261220-uoc_bank-route
     - ``uoc_bank``, the same
     - GDS after seven Vt swaps, sign-off run
     - +2.0
     - 0
     - +2.6 (FF)
     - 0
     - 0 router violations, sign-off DRC clean
     - 3,167.4 um2, 55.2%
   * - 20261220-klamath_uoc-final
     - ``klamath_uoc``, routed ``uoc_bank`` and ``uoc_fill`` views
     - global route, after the tree
     - -72.4 (after the tree)
     - -1,557.3
     - +11.0 (FF)
     - 7,324 (CUGR)
     - not run
     - 96,587 um2, 79% with the partitions
   * - 20261220-klamath_uoc-final
     - ``klamath_uoc``, the same
     - GDS, routing stopped after the 6th iteration
     - -111.2 (extracted, after 473 Vt swaps)
     - -2,844.9
     - -9.5 (FF)
     - 7,324 (CUGR)
     - 689 router violations
     - 96,587 um2, 79% with the partitions
   * - 20261221-flat-timing
     - every level, flat
     - flat timing of the final layouts
     - -142.7 (func, SS)
     - -2,191.1
     - -25.2 (func, SS)
     - not run
     - not run
     - not run
   * - 20261221-klamath_uoc-ports
     - ``klamath_uoc``, routed ``uoc_bank`` and ``uoc_fill`` views
     - clock tree
     - -66.6
     - -1,396.4
     - +29.7 (FF)
     - 6,936 (CUGR)
     - not run
     - 96,836 um2, 80% with the partitions
   * - 20261221-klamath_uoc-ports
     - ``klamath_uoc``, the same
     - GDS, 12 routing iterations
     - -150.3 (extracted, after 473 Vt swaps)
     - -2,385.8
     - +0.9 (FF)
     - 6,936 (CUGR)
     - 3 router violations
     - 96,836 um2, 80% with the partitions
   * - 20261221-uoc_fill-port-compare
     - ``uoc_fill``, held fill's compare on registers
     - GDS, views and sign-off (SIGNOFF PASS)
     - +11.2
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 1,594.3 um2, 61.0%
   * - 20261221-klamath_uoc-final
     - ``klamath_uoc``, routed ``uoc_bank`` and rebuilt ``uoc_fill`` views
     - clock tree
     - -1.6
     - -1.7
     - +29.8 (FF)
     - 6,896 (CUGR)
     - not run
     - 96,898 um2, 80% with the partitions
   * - 20261221-klamath_uoc-final
     - ``klamath_uoc``, the same
     - GDS, 12 routing iterations
     - -41.5 (extracted, after 1,064 Vt swaps)
     - -234.9
     - +10.7 (FF)
     - 6,896 (CUGR)
     - 32 router violations
     - 96,898 um2, 80% with the partitions
   * - 20261221-klamath_uoc-band
     - ``klamath_uoc``, band drivers sized, ``u_fill`` clocked 30 ps later
     - clock tree
     - +15.1
     - 0
     - +30.0 (FF)
     - 7,297 (CUGR)
     - not run
     - not read
   * - 20261221-klamath_uoc-band
     - ``klamath_uoc``, the same
     - GDS, 24 routing iterations, partial sign-off
     - -34.8 (extracted, after 340 Vt swaps); -25.7 at sign-off
     - -37.8
     - -32.5 (shift, FF, sign-off)
     - 7,297 (CUGR)
     - 103 router violations
     - not read
   * - 20261221-make-signoff
     - ``uoc_bank``, from an empty build folder
     - GDS, views and sign-off (SIGNOFF PASS)
     - +2.0
     - 0
     - +2.6 (FF)
     - not read
     - 0
     - not read
   * - 20261221-make-signoff
     - ``uoc_fill``, from an empty build folder
     - GDS, views and sign-off (SIGNOFF PASS)
     - +11.2
     - 0
     - +2.2 (FF)
     - not read
     - 0
     - not read
   * - 20261221-make-signoff
     - ``klamath_uoc``, layout of commit c5b2355
     - GDS and sign-off (SIGNOFF FAIL)
     - -31.8 (sign-off)
     - -42.9
     - +1.2 (FF)
     - not read
     - 2 router violations, 4 DRC markers
     - 2,044.8 um2 of cells, 79.6% with the partitions
   * - 20261221-klamath_uoc-islands
     - ``klamath_uoc``, trial 2, repeater islands, old views
     - detailed routing
     - -9.2 (global route)
     - -138.6
     - +20.8 (FF, after the tree)
     - 9,225 (CUGR)
     - 28 router violations
     - not read
   * - 20261221-klamath_uoc-islands
     - ``klamath_uoc``, trial 3, split clock gates
     - global routing
     - 0.0 (global route)
     - 0
     - +26.5 (FF, after the tree)
     - 9,162 (CUGR)
     - not run
     - not read
   * - 20261221-closure
     - ``uoc_fill``, 10 ps hold margin
     - GDS, views and sign-off (SIGNOFF PASS, recorded)
     - +8.4
     - 0
     - +6.3 (FF)
     - not read
     - 0
     - 1,641.8 um2
   * - 20261221-closure
     - ``uoc_bank``, 100 um port window, first build
     - GDS and sign-off (SIGNOFF FAIL, slew)
     - +4.6
     - 0
     - +1.0 (FF)
     - not read
     - 0
     - not read
   * - 20261221-closure
     - ``klamath_uoc``, first build, old views
     - detailed routing, stopped at the 5th iteration
     - -18.0 (after the tree)
     - -28.6
     - +29.9 (FF, after the tree)
     - 8,800 (CUGR)
     - 114 router violations at the 5th iteration
     - not read
   * - 20261221-closure
     - ``klamath_uoc``, second build, new views
     - clock tree, stopped
     - -82.4 (after the tree)
     - -2,730.3
     - +18.7 (FF, after the tree)
     - not run
     - not run
     - not read
   * - 20261221-closure
     - ``uoc_bank``, slew margin 20 ps
     - GDS and sign-off (SIGNOFF FAIL, hold)
     - +2.3
     - 0
     - -3.7 (FF)
     - not read
     - 0
     - 3,318.4 um2
   * - 20261221-closure
     - ``klamath_uoc``, third build, ``u_fill`` 40 ps late
     - GDS and sign-off (not signed off)
     - -12.9 (sign-off)
     - -12.9
     - +9.2 (FF)
     - 10,209 (CUGR)
     - 23 router violations, 2 LVS shorts
     - not read
   * - 20261221-release
     - ``uoc_bank``, hold buffers in the ECO stage
     - ECO stage, whole-bank reroute
     - +1.8 (flow)
     - 0
     - not read
     - not run
     - 97 router markers after 64 iterations; dropped
     - not read
   * - 20261221-release
     - ``uoc_bank``, capture-clock swaps in the ECO stage
     - GDS and sign-off (SIGNOFF PASS, recorded; PASS with ``--release``)
     - +2.4
     - 0
     - +2.8 (FF)
     - not read
     - 0
     - 3,318.4 um2
   * - 20261221-release
     - ``klamath_uoc``, first build, M7 kept off the banks' port edges
     - ECO stage
     - -20.1 (ECO stage)
     - -32.2
     - +6.0 (FF)
     - 8,656 (CUGR)
     - 0 after the 5th iteration
     - not read
   * - 20261221-release
     - ``klamath_uoc``, second build, partition clock correction, ECO setup margin
     - GDS and sign-off (SIGNOFF FAIL on the drop on VDD alone, 29 checks pass)
     - +4.2 (sign-off)
     - 0
     - +5.1 (FF)
     - 8,695 (CUGR)
     - 0 after the 4th iteration
     - 2,088.6 um2
   * - 20261221-release
     - ``klamath_uoc``, third build, extra M5 pair
     - GDS and sign-off (SIGNOFF PASS, 30 checks, recorded)
     - +0.8 (sign-off)
     - 0
     - +11.8 (FF)
     - not read
     - 0 after the 4th iteration
     - 2,095.1 um2
   * - 20261221-release
     - ``klamath_uoc``, third build after an ECO round at a 12 ps margin
     - sign-off with ``--release`` (SIGNOFF PASS, 31 checks)
     - +6.3 (sign-off)
     - 0
     - +11.8 (FF)
     - not read
     - 0
     - 2,095.1 um2
   * - 20261222-make-signoff
     - ``uoc_bank``, fresh clone at 3679733
     - GDS and sign-off (SIGNOFF PASS, 29 checks; PASS with ``--release``)
     - +2.4
     - 0
     - +2.8 (FF)
     - not read
     - 0
     - 3,318.4 um2
   * - 20261222-make-signoff
     - ``uoc_fill``, fresh clone at 3679733
     - GDS and sign-off (SIGNOFF PASS, 29 checks; PASS with ``--release``)
     - +8.4
     - 0
     - +6.3 (FF)
     - not read
     - 0
     - 1,641.8 um2
   * - 20261222-make-signoff
     - ``klamath_uoc``, fresh clone at 3679733
     - GDS, hand-off and sign-off (SIGNOFF PASS, 31 checks; PASS with ``--release``); ``make check-own`` passes
     - +6.3 (sign-off)
     - 0
     - +11.8 (FF)
     - not read
     - 0
     - 2,095.1 um2
   * - 20261222-budget-derivation
     - ``klamath_uoc``, release 1.0 rebuilt at 83761b0
     - GDS (no sign-off); port budgets of both partitions derived from it
     - +6.3 (views, ``make report-budgets``)
     - not read
     - +19.6 (FF, at a partition pin)
     - not read
     - not read
     - not read
   * - 20261222-release-1.1
     - ``uoc_bank``, derived budgets, hold margin 20 ps, setup margin 10 ps
     - tree stage twice stopped at RSZ-0060; with a 37% buffer limit, routed; ECO stopped (setup miss)
     - -18.1 (routed, extracted)
     - -1,758
     - -0.1 (FF)
     - not read
     - 0 (router)
     - not read
   * - 20261222-release-1.1
     - ``uoc_fill``, derived budgets, hold margin 10 ps
     - routed, ECO swaps (no hold buffers: their margin was 0 ps)
     - +1.4 (routed, extracted)
     - 0
     - +3.9 (FF)
     - not read
     - 0 (router)
     - not read
   * - 20261222-release-1.1
     - ``uoc_fill``, derived budgets, hold margin 20 ps
     - tree stage (hold repair stopped at 3,000 iterations)
     - -6.1
     - -6.1
     - -11.7 (FF)
     - not read
     - not run
     - +11.5% at the tree
   * - 20261222-release-1.1
     - ``uoc_fill``, derived budgets, hold margin 10 ps, ECO hold buffers (100)
     - GDS and sign-off (SIGNOFF FAIL: slack, record)
     - -12.7 (sign-off)
     - -30.6
     - +7.7 (FF)
     - not read
     - 0 (sign-off ``drc``)
     - 1,582.6 um2
   * - 20261223-release-1.1-eco
     - ``uoc_bank``, derived budgets, setup margin 30 ps
     - routed, before the ECO
     - -32.6 (routed, extracted)
     - -4,043.6
     - -1.9 (FF)
     - not read
     - 0 (router)
     - not read
   * - 20261223-release-1.1-eco
     - ``uoc_bank``, ECO with SLVT setup swaps and 100 hold buffers
     - GDS and sign-off (SIGNOFF FAIL: electrical, record)
     - +17.8 (sign-off)
     - 0
     - +5.2 (FF)
     - not read
     - 0 (sign-off ``drc``)
     - 3,240.2 um2
   * - 20261223-release-1.1-eco
     - ``uoc_fill``, ECO hold buffers with a setup check (97)
     - GDS and sign-off (SIGNOFF PASS, recorded)
     - +4.5 (sign-off)
     - 0
     - +6.8 (FF)
     - not read
     - 0 (sign-off ``drc``)
     - 1,582.4 um2
   * - 20261223-release-1.1-eco
     - ``uoc_bank``, second ECO (SLVT slew swaps added)
     - GDS and sign-off (SIGNOFF PASS, recorded)
     - +17.8 (sign-off)
     - 0
     - +5.2 (FF)
     - not read
     - 0 (sign-off ``drc``)
     - 3,240.2 um2
   * - 20261223-release-1.1-eco
     - ``klamath_uoc`` on the routed partitions of this run
     - GDS; sign-off of ``slack``, ``clocks``, ``electrical``, ``power`` and ``ir`` only (pass)
     - +16.8 (sign-off, views)
     - 0
     - +5.6 (FF, views)
     - not read
     - 0 (router)
     - not read
   * - 20261223-release-1.1-budget-views
     - ``uoc_fill``, ECO with launching-register swaps (235), every short pin buffered (134), buffers padded
     - GDS and sign-off (SIGNOFF PASS, not recorded)
     - +3.0 (sign-off)
     - 0
     - +6.5 (FF)
     - not read
     - 1 (router, as before the ECO); sign-off ``drc`` passes
     - 1,585.1 um2
   * - 20261223-release-1.1-budget-views
     - ``uoc_bank``, ECO with launching-register swaps (833) and 698 hold buffers
     - ECO route stopped on DRT-1231 (third and fourth runs); the fourth failed its marker gate (201 markers against 0)
     - +16.8 (ECO extraction)
     - 0
     - +0.9 (FF, ECO extraction, before buffers)
     - not read
     - not reached
     - not read
   * - 20261223-release-1.1-one-end-budgets
     - ``klamath_uoc`` on budget views bounded at one end, ECO on budget views
     - GDS; ``make check-clock-balance`` (fails), ``report-budgets``, ``report-flat-boundaries``
     - +13.8 (flow's final report, views)
     - not read
     - +0.1 (FF, views)
     - 4,152 nets in the first pass
     - 2 (router)
     - 2,301.1 um2 (top's own cells)
   * - 20261223-release-1.1-one-end-budgets
     - ``uoc_fill`` from its tree, hold repair in its own calls
     - GDS and sign-off (SIGNOFF PASS, not recorded)
     - +6.7 (sign-off)
     - 0
     - +3.7 (FF)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 1,583.1 um2
   * - 20261223-release-1.1-one-end-budgets
     - ``klamath_uoc`` again from its tree, ECO on the partitions' own views
     - GDS; ``make check-clock-balance`` (passes at SS), ``report-budgets``, ``report-flat-boundaries``
     - +3.3 (flow's final report, views)
     - not read
     - +5.1 (FF, views)
     - 4,207 nets in the first pass
     - 22 (router, one port net)
     - 2,297.3 um2 (top's own cells)
   * - 20261223-release-1.1-one-end-budgets
     - ``uoc_bank`` from its tree, hold repaired with HB4xp67 (4,451 cells), ECO with 15 hold swaps and 1 buffer
     - GDS and sign-off (SIGNOFF PASS)
     - +12.6 (sign-off)
     - 0
     - +13.9 (FF, both modes)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 3,227.0 um2
   * - 20261223-release-1.1-make-signoff
     - trial ``klamath_uoc`` on placed partitions, micro-op pins 0.256 um
     - detailed route
     - not read
     - not read
     - not read
     - not read
     - 149 (router, 41 micro-op nets)
     - not read
   * - 20261223-release-1.1-make-signoff
     - trial ``klamath_uoc`` on placed partitions, pins across ``u_fill``
     - detailed route
     - not read
     - not read
     - not read
     - not read
     - 0 (router)
     - not read
   * - 20261223-release-1.1-make-signoff
     - ``uoc_fill``, fresh clone, ``make signoff``
     - GDS and sign-off (SIGNOFF PASS, recorded; PASS with ``--release``)
     - +6.7 (sign-off)
     - 0
     - +3.7 (FF)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 1,583.1 um2
   * - 20261223-release-1.1-make-signoff
     - ``uoc_bank``, fresh clone, ``make signoff``
     - GDS and sign-off (SIGNOFF PASS, recorded; PASS with ``--release``)
     - +12.6 (sign-off)
     - 0
     - +13.9 (FF)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 3,227.0 um2
   * - 20261223-release-1.1-make-signoff
     - ``klamath_uoc``, first build, then its ECO with SLVT (north banks aimed +20 ps)
     - GDS and sign-off (SIGNOFF PASS, recorded; PASS with ``--release``); ``make check-own`` fails its clock balance
     - +24.9 (sign-off)
     - 0
     - +12.6 (FF)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 2,135.2 um2 (top's own cells)
   * - 20261223-release-1.1-make-signoff
     - ``klamath_uoc`` from its tree, north banks aimed with the others, ECO to 30 ps
     - GDS and sign-off (SIGNOFF PASS, recorded; PASS with ``--release``)
     - +25.9 (sign-off)
     - 0
     - +15.4 (FF)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 2,130.1 um2 (top's own cells)
   * - 20261224-release-1.2
     - ``uoc_fill`` and ``uoc_bank``, fresh clone
     - GDS and sign-off (SIGNOFF PASS, record compared)
     - +6.7 and +12.6 (sign-off)
     - 0
     - +3.7 and +13.9 (FF)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 1,583.1 and 3,227.0 um2
   * - 20261224-release-1.2
     - ``klamath_uoc``, crossing fix (9644300)
     - GDS; sign-off fails ``structure``, ``equiv`` and ``rtl`` (``fill_ready``), stopped in ``drc``
     - not read
     - not read
     - not read
     - 9,018 (CUGR)
     - 0 (router)
     - not read
   * - 20261224-release-1.2
     - ``klamath_uoc``, port name kept on the band repeater's net (d99fb04)
     - GDS and sign-off (``--record``: ``levels`` fails on ``u_fill``'s stale run; after it, SIGNOFF PASS with ``--release``); ``make check-own`` fails its clock balance
     - +39.9 (sign-off)
     - 0
     - +10.8 (FF)
     - 9,018 (CUGR)
     - 0 (router); sign-off ``drc`` passes
     - 2,099.9 um2 (top's own cells)
   * - 20261224-release-1.2-clock-balance
     - ``klamath_uoc``, the ECO's balance by whole tree levels (d152fd5), from its ECO on the same routed database
     - GDS and sign-off (SIGNOFF PASS, ``--record``); ``make check-own`` passes, clock balance included
     - +29.6 (sign-off)
     - 0
     - +11.1 (FF)
     - 9,018 (CUGR)
     - 0 (router); sign-off ``drc`` passes
     - 2,099.9 um2 (top's own cells)
   * - 20261224-release-1.2-clock-balance
     - every level, ``make signoff`` from an empty build folder (f5d0021)
     - GDS, sign-off (SIGNOFF PASS at every level, then with ``--release``) and ``make check-own``, status 0
     - +12.6, +6.7, +29.6 (sign-off)
     - 0
     - +13.9, +3.7, +11.1 (FF)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 3,227.0, 1,583.1 and 2,099.9 um2
   * - 20261226-make-signoff
     - every level, ``make signoff`` from an empty build folder with the bench case ``reset_no_walk`` (585e089)
     - GDS, sign-off (SIGNOFF PASS at every level, then with ``--release``) and ``make check-own``, status 0
     - +12.6, +6.7, +29.6 (sign-off)
     - 0
     - +13.9, +3.7, +11.1 (FF)
     - not read
     - 0 (router); sign-off ``drc`` passes
     - 3,227.0, 1,583.1 and 2,099.9 um2
