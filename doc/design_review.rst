Klamath-UOC design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan found four more cases,
which were settled in the interface specification. Each row gives a failing
case that was shown, its severity, the fix now in the plan or the interface
specification, and what covers it. Rows R1 to R10 come from the first review
and S1 to S4 from the second. L1 and L2 were found later by the project, and
M1 to M5 are counterexamples of the coherence models that changed the
specification.

A cover named test=NAME is a run of the top-level testbench, which passes at
every level. The coherence models are the messages model and the pipeline
model, each of which fails with the named decision switched off. "Pending"
means that nothing covers the row yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fills of windows 0x1000 (bank 0) and 0x1020 (bank 1) of one
       instruction-cache line (``icidx`` 0x05A) arrive on consecutive cycles.
       The second reads entry 0x05A at F2 on the edge at which the first
       writes it at F3, so the first way's bit is lost and a later snoop of
       the line leaves that way valid.
     - high
     - F3's entry is forwarded to F2 when ``icidx`` matches. Two inclusion
       accesses that need one SRAM on one edge hold the fill path for a cycle.
     - test=fill_line (back-to-back fills of one line, then a snoop or
       eviction), test=cases (``r1_inclusion``), test=model
       (``model_back_to_back_fills``), and the pipeline model (FORWARD with
       WRITE_STALL).
   * - R2
     - Sequential windows look up banks {0,1} and {2,3} on alternate cycles,
       so no bank has two adjacent free edges and a write that needs two never
       starts. A one-window loop looks up one bank every cycle, so a page walk
       there never ends.
     - high
     - W1 keeps the rows it reads in a merge register and W2 takes the next
       free edge. A write or walk step that has waited 16 cycles takes the next
       edge, and that lookup returns a forced miss.
     - test=workload (8.000 micro-ops a cycle with concurrent fills, all
       drained) and test=page (a walk under a one-window loop).
   * - R3
     - Bank 0's queue is full, so a fill of line L waits on the port. A snoop
       of L is accepted and its kill finds nothing, then the fill is accepted
       with micro-ops decoded before the store. After an eviction, its bit
       lands in an entry that belongs to another line.
     - high
     - The kill also marks a fill held on the port, which is accepted and
       dropped. The fill interface forbids a new fill of a line after its
       snoop or eviction is presented.
     - test=snoop (a fill held on the port when its line is snooped or
       evicted), test=model (``model_held_fill_page``), and both models
       (KILL_HELD_FILL).
   * - R4
     - A page invalidate of 0x12345 is accepted while bank 2 holds a queued
       fill of line {0x12345, 0x08}. The walk passes that set first, then the
       fill's W1 and W2 land and the way is valid after ``walk_done``.
     - medium
     - A page invalidate first sends a page kill to F1 to F3, the held fill and
       every bank queue, and then starts the walk.
     - test=page (writes of the page queued ahead of the walk and full
       queues in two banks), test=model (``model_page_invalidate_queued``),
       and the pipeline model (PAGE_KILL).
   * - R5
     - With a synchronizer on ``ahb_hresetn`` the slave is still in reset at
       the first address phase, answers OKAY and loses a write. Lookups in the
       first cycles after ``rst_n`` rises had no stated outcome.
     - medium
     - ``ahb_hresetn`` is a synchronous reset of the ``hclk`` domain, timed as
       an AHB-Lite input. The interface specification states the edge from
       which lookups are served, and lookups before it are ignored.
     - test=reset_ahb (a write in the first transfer after ``ahb_hresetn``
       rises) and test=reset_core (lookups and fills on the ports from the
       first cycle after release).
   * - R6
     - Window 0x3000 holds six micro-ops in two ways (offsets 0 and 7). The
       return gave only hit and count, so the front end could not find the
       second way. The return was also counted as 522 pins.
     - high
     - Each way stores the next entry offset (``fill_next``, returned as
       ``uopN_next``). The return has 536 pins.
     - test=fill_line (a window in two ways, followed by ``uopN_next``) and
       test=cases (``r6_two_ways``).
   * - R7
     - An instruction at 0x103D to 0x1041 is cached in window 0x1020, whose
       fill names only line 0x1000. A store to 0x1040 snoops that line and
       misses the way. Across a page, the crosscheck holds only the first page.
     - high
     - A way never holds an instruction that crosses its window's 64-byte
       line, as a rule of the fill interface.
     - No test can check it, because the cache never sees instruction bytes.
       The testbench's fill source keeps the rule.
   * - R8
     - The north spine is 60 um wide. The fill partition (about 5,900 um2 at
       54%) would be 60 x 98 um there and leave 52 um of edge for about 780
       bank ports that need about 80 um.
     - high
     - ``u_fill`` moves to the south end of the south spine, and the return
       crosses it on M7. Bank ports take the 80 um nearest the band.
     - Run 20261220-place and ``make check-floorplan-klamath_uoc``, which
       pass. The global route's congestion in the spine is pending, because
       the trial route did not finish.
   * - R9
     - The 364 fill pins on the band's 12 um east edge need 250 M4 and 187 M6
       tracks at 83% use, and the bus then shares the band with the lookups.
     - medium
     - The fill pins sit on the east edge of the strip beside ``u_bank1`` and
       run down into the band. The band holds cells only for port buffers.
     - ``make check-floorplan-klamath_uoc`` (1,340 ports on their sides and
       windows). The global route of the band is pending (see L1).
   * - R10
     - The top's grid was only M7 straps and the M8/M9 mesh, so the P and X
       registers, the crossbar and the AHB-Lite slave had no rails.
     - medium
     - The top's rows get M1/M2 rails and M5 straps tied straight up to M7,
       and their drop counts in the top's 2%.
     - Run 20261220-place, in which the top's grid is built and placed.
       Sign-off's grid and drop checks at the top are pending, and CI's
       placement gate runs on the bank only.
   * - S1
     - Line A at ``icidx`` I is evicted while a fill of line B at I follows.
       B's way bit is written into entry I before the eviction's clear, which
       then removes it, so a later snoop of B leaves B's way valid.
     - high
     - The replacement rule of the fill interface (M1). From acceptance until
       entry I is cleared, fills with ``icidx`` I are held before F2.
     - test=snoop (a late eviction at an index refilled by another line),
       test=model (``model_hold_fill``), and the messages model (HOLD_FILL).
   * - S2
     - A flush-all cleared the valid bits but left queued writes, so a write
       queued before the flush set its way valid afterwards and stale micro-ops
       hit.
     - high
     - Flush-all kills every queued write, the one between W1 and W2, every
       fill in the fill pipeline and a held fill, in one cycle.
     - test=queue (a flush with a write between W1 and W2 and more queued,
       and right behind a burst of fills), test=model
       (``model_flush_held_fill``), and the pipeline model (FLUSH_HELD_FILL).
   * - S3
     - A forced miss looked like an ordinary miss, so the front end decoded
       and refilled the window. Each refill queued another write, which forced
       further misses in the same bank.
     - medium
     - A forced miss returns ``conflict`` = 1, which means look up again and do
       not decode or fill.
     - test=queue (a full queue in each bank under a tight loop, every result
       and the FORCED and CONFLICTS counters checked).
   * - S4
     - After a reset of ``ahb_hresetn`` alone, the ``clk`` side still holds the
       acknowledge of the access cut short by it. The first new access sees
       that acknowledge and completes on it, so a write is lost or a read
       returns stale data.
     - medium
     - A four-phase handshake in which the ``hclk`` side raises a request only
       after it sees the synchronized acknowledge low. The acknowledge
       synchronizer is not reset by ``ahb_hresetn``.
     - test=reset_ahb (``ahb_hresetn`` alone with an access outstanding, then
       a write in the first transfer after it rises).
   * - S5
     - A one-cycle ``ahb_hresetn`` cuts short a read whose request is still on
       its way to the ``clk`` side. The slave loaded the crossing's address at
       every address phase, so the late serve took the next transfer's
       address, and a CTRL write was served twice, first with the stale
       write data (a flush, a counter clear and ENABLE at 0 for 14 cycles).
     - high
     - The crossing's address, write flag and write data are loaded only as a
       request rises, which waits for the synchronized acknowledge and the
       settle window after a reset, and hold until the next request.
     - ``make check-ahb-crossing`` (the slave and the registers with the
       request route up to 1,200 ps late, over 25 ``clk`` phases, in CI).
   * - L1
     - East of the spine the band carries the 364 wires of the fill bus over
       129 um. On M4 and M6 that is 84%, and M6 straps would take another 17%
       of the M6 tracks.
     - medium
     - The top has no M6 straps. Its rows are fed by their rails and M5
       straps tied up to M7. With M2 the bus uses about 51% of the band.
     - Pending: the top's global route with no overflow in the band.
   * - L2
     - The page-walk bound of 64 x 16 cycles did not hold, because a walk step
       that has waited 16 cycles can lose the next edge to an overdue W2 or W1
       of another page.
     - low
     - The interface specification counts each wait from the cycle in which
       the operation can issue, lets the longest wait go first, and bounds a
       walk at 64 x 18 + 4 cycles after the page kill.
     - Every run of the testbench checks that ``snoop_ready`` is sampled 1
       again by edge t + 64 x 18 + 9 after a page invalidate accepted at
       edge t, one edge later than the specification's bound. test=page
       times walks under a one-window loop and with full queues.
   * - M1
     - Line A at 0x05A is replaced by B while a snoop of A waits. A fill of B
       enters entry 0x05A, then the snoop of A clears it, so B's way is named
       nowhere.
     - high
     - Interface rule: after a replacement at an ``icidx``, no fill or snoop
       with that ``icidx`` is presented until the eviction of the replaced
       line is accepted.
     - test=model (``model_refill_before_eviction``) and the messages model
       (EVICT_FIRST).
   * - M2
     - B at 0x05A is replaced by A while B's write is queued. A snoop of A
       clears the entry that names B's way, and its kill misses B. B's write
       lands, and B's eviction then finds an empty entry.
     - high
     - M1's rule covers snoops as well as fills.
     - test=model (``model_snoop_before_eviction``) and the messages model
       (EVICT_FIRST).
   * - M3
     - A snoop of A waits behind a page invalidate. A is replaced by B, its
       eviction is accepted and B is filled. The snoop of A is then accepted
       and clears entry 0x05A, which now names B's way.
     - high
     - Interface rule: no eviction of a line is presented while a snoop of
       that line waits on the snoop port.
     - test=model (``model_snoop_after_eviction``) and the messages model
       (SNOOP_BEFORE_EVICT).
   * - M4
     - A fill of page P decoded before a page invalidate of P is presented
       after its acceptance and is written with the old mapping.
     - high
     - Interface rule: when a snoop, eviction or page invalidate is
       presented, the decoders drop every decode of that line or page still
       in flight.
     - The messages model (DROP_DECODES). test=model
       (``model_decode_after_page_invalidate``) checks the legal order only,
       because the testbench keeps the rule.
   * - M5
     - F3 hands a fill of page P to a bank at the edge at which the bank
       compares its queue with the kill of P. The write is not yet queued, so
       it survives and is written after the walk.
     - high
     - ``uoc_fill`` offers no write to a bank in a cycle in which it sends a
       kill.
     - test=model (``model_write_in_kill_cycle``) and the pipeline model
       (GATE_WRITE).

Floorplan and clock changes at closure
--------------------------------------

Each row gives the case on the routed top that a change to the floorplan or
the clock structure fixes, and the run that covers it. Runs are records in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Case
     - Change
     - Covered by
   * - C1
     - The fill bus crossed 127 um of band and the lookups 141 um without a
       repeater. CUGR put pieces of them on M2 and M4, and the far ends saw
       350 to 380 ps of slew. Setup at SS after the tree was -395.5 ps.
     - A repeater island of 25 rows in each plain stretch of the band
       (``BAND_ISLANDS``), and a repeater there on every net that spans it.
       The band stays 10.776 um wide.
     - 20261221-klamath_uoc-islands (-92.8 ps after the tree, before repair)
       and 20261221-closure.
   * - C2
     - ``u_fill`` stood 0.03 um from ``u_bank2``, and the two partitions' M6
       shapes broke M6.S.2 there.
     - ``u_fill`` is centred in the south spine, with channels of 1.42 and
       1.33 um, obstructed on M1 to M6. The floorplan check fails on a gap
       between partitions under 1.0 um (seen on the old layout).
     - check_floorplan, 20261221-closure.
   * - C3
     - The router left 2 to 103 violations at the banks' spine edges, all M6
       shorts and spacing between a port's wire and the bank's strap ends,
       with the ports at 68% of the free tracks over 80 um.
     - The banks' ports spread over 100 um of the spine edge (55% of the free
       tracks), a free track beside each M6 strap, and the top's M5 and M6
       straps kept 3 um from the partitions' sides.
     - 20261221-klamath_uoc-islands (28 left with the old banks) and
       20261221-closure.
   * - C4
     - The partitions' clock pins were balanced on the mean of the view's
       shortest and longest clock tree paths. ``u_fill``'s shortest is its
       SRAM branch, so its registers landed 48 to 53 ps after the top's.
     - Each view carries its registers' mean clock latency, and the top
       balances on it with no intended skew.
     - 20261221-views-against-flat and 20261221-closure (clock balance
       script).
   * - C5
     - One clock gate drove ``u_return0``'s 265 registers over 47 x 34 um of
       the south spine, and the tree builder, which took the south spine for
       one obstruction, put its leaf buffers on the band's edge: 71.6 ps of
       clock slew at TT against 60.
     - Each clock gate is split into one per 25 um group of its registers,
       the enables are repaired, and the tree is built without obstruction
       awareness.
     - 20261221-klamath_uoc-islands (12.5 ps at TT after the tree) and
       20261221-closure.
   * - C6
     - The partitions' views timed every input from an ideal edge and
       without derates, and read the fill port 44 ps better than flat
       timing.
     - Views are written with input setup and hold as tables over clock and
       input slew, with the partition's derates.
     - 20261221-views-against-flat.
   * - C7
     - The top's M7 supply pairs stood 2.0 um from the port edges of
       ``u_bank0`` and ``u_bank2``, where most router leftovers sat, and 7.1
       and 9.5 um from those of ``u_bank1`` and ``u_bank3``.
     - The M7 pairs start at x 4.288 um, 4.5 um or more from every bank's
       port edge.
     - 20261221-closure (45 to 32 violations at the west banks' edges at
       comparable iterations; 21 left after the 24th, so the row stays open).
   * - C8
     - With the views timed as the top sees them and no intended skew,
       ``u_fill``'s inputs from the north and east ports missed by 82.4 ps
       after the tree, while its outputs had 41.7 ps or more.
     - ``u_fill``'s registers are clocked 40 ps after the others
       (``PARTITION_CLOCK_SKEW``).
     - 20261221-closure (-12.9 ps at sign-off on one endpoint).
   * - C9
     - 21 of the top's 23 router leftovers were vias from a bank's M6 port
       up to M7 inside the bank's outline, landing beside the ends of the
       bank's own M6 supply straps (shorts and spacing faults, 2 LVS shorts).
     - M7 is obstructed over a 0.4 um strip inside each bank's port edge, so
       that every port is reached on M6 from the spine.
     - 20261221-release (router clean after its 5th iteration in both builds).
   * - C10
     - With the banks' 32 mW each counted, the top's drop read 2.16% on VDD at
       the centre of ``u_bank3`` and 1.95% on VSS against the 2.0% share.
     - The M8 and M9 pairs stand every 10.8 um instead of 21.6 um. The bumps
       stay on every fourth strap of each rail.
     - 20261221-release.
   * - C11
     - Repair left a 140 um M3 stretch between two repeaters on the
       eviction's valid into ``u_fill`` (66 ps of wire, -12.9 ps at SS), and
       similar tails on the fill bus.
     - The repeaters of every chain into a partition's pin are spread evenly
       on the straight line from its driver, or from a later repeater where
       that line leaves the free areas.
     - 20261221-release.
   * - C12
     - ``u_fill``'s valid inputs take 111 to 149 ps of its view's setup, and
       its outputs into the north banks had 12.5 ps at a 40 ps skew.
     - ``u_fill`` is clocked 60 ps after the top's registers and the north
       banks 20 ps after them (``PARTITION_CLOCK_SKEW``); the ECO stage's
       clock balance aims at these.
     - 20261221-release.
   * - C13
     - On the extracted top every partition's registers came 22 to 35 ps
       earlier against the top's than the placement estimate put them, since
       their long clock wires are routed on M7 and estimated at M5.
     - The partition clock targets add 30 ps (``PARTITION_CLOCK_CORRECTION``),
       and a delay buffer stays only where it lands nearer its target.
     - 20261221-release (second build).
   * - C14
     - The top's drop on VDD read 2.26% in the first rows above ``u_fill``'s
       north-west corner, beside ``u_bank2``, where the return's port
       buffers stand 10 um from the nearest M5 pair (the next one west stops
       at ``u_bank2``'s halo). The rest of the die read 1.97% or less.
     - An M5 pair halfway between the regular ones (x 158.6 um) runs up the
       south spine's west side, 7.7 um from the banks' port edges.
     - 20261221-release, third build (1.66% on VDD, 1.53% on VSS; the router
       clean after its 4th iteration).
   * - C15
     - The partitions' port budgets were estimates made before the top was
       placed (0.6 ps per um), and the routed top took up to 201 ps more than
       the maximum budgets, with minimum budgets of 0 ps that made
       ``u_fill`` pad every fill input for hold.
     - Every partition port group's budgets are derived from the routed,
       extracted top, 25 ps above the latest outside time at SS and 15 ps
       below the earliest at FF (``scripts/write_budgets.py``).
     - 20261222-budget-derivation (derived; the partitions are not yet
       built against them).
   * - C16
     - The trunk to the partitions' clock pins was balanced with every clock
       wire estimated at M5's RC and a constant of 30 ps for the M7 wires,
       taken from two builds, which only held while the trunk stayed as it
       was.
     - A pin on the trunk is timed with M7's RC and the top's registers with
       M5's; the constant is gone. ``make check-clock-balance`` fails where a
       partition's register mean lands more than 10 ps from its aim at SS.
     - 20261222-release-1.1.
   * - C17
     - With the derived budgets and a 20 ps margin, the bank's hold repair
       after the tree looped on one scan input 0.04 ps short of 0 and
       stopped at its buffer limit (RSZ-0060), twice; ``-max_iterations``
       does not bound hold repair.
     - The bank's repair stops at a buffer limit of 37%
       (``HOLD_REPAIR_BUFFERS``); the stock repair after global routing is
       skipped; the routed ECO buffers the pins still short of 12 ps with an
       incremental route. The limit was not past the point where every other
       endpoint had its margin, as this row said until C29: 2,503 pins were
       still short of 20 ps.
     - 20261222-release-1.1; corrected by C29.
   * - C18
     - The routed ``u_fill`` kept +3.9 ps of hold at FF on a scan shift path
       (``QN`` straight into ``SI``), where no data cell can be swapped; a
       20 ps margin at the tree cost 2,339 buffers and still missed.
     - The partition keeps 10 ps at the tree, and its ECO buffers the data
       pins short of 12 ps, as the bank's does
       (``flow/scripts/eco_partition.tcl``).
     - 20261222-release-1.1.
   * - C19
     - The hand-off's ``shift`` SDC held the scan flops' ``SE`` pins and
       sign-off's the ``scan_en`` port, two files for one mode.
     - Sign-off's ``shift`` SDC holds the pins at every level (where scan
       flops exist), and the hand-off writes it out unchanged. Sign-off's
       timing checks passed on ``u_fill`` with it.
     - 20261222-release-1.1.
   * - C20
     - The bank, repaired to 30 ps of setup after the tree and after global
       route, missed its derived kill budget by 32.6 ps at SS once routed and
       extracted (18.1 ps with 10 ps), on a kill compare whose cells were
       all LVT, so the ECO's RVT-to-LVT swaps had nothing to take.
     - From its ECO on the bank also loads SLVT (``FLOW_ECO_VT``), and the
       ECO's flavour swaps take LVT cells on paths short of 10 ps at SS to
       SLVT (``SWAP_SETUP_MARGIN``). Registers, clock gates and clock
       buffers stay, and a swap that lowers hold at FF below 0 ps is undone.
     - 20261223-release-1.1 (192 swaps, -32.6 to +16.8 ps at SS in the
       ECO's extraction).
   * - C21
     - The ECO put a hold buffer (about 28 ps at SS) on five snoop inputs of
       ``u_fill`` without a setup check, and sign-off read -12.7 ps there.
     - A data pin gets a hold buffer only with 40 ps of setup at SS
       (``HOLD_BUFFER_SETUP_ROOM``); the others keep their hold miss and are
       named in the ECO's log.
     - 20261223-release-1.1.
   * - C22
     - The hold-buffer route on ``u_fill`` left the untouched ``scan_out_0``
       port net open (DRT-0206), and the workaround of routing all 932 port
       nets again left 11 router markers, which the script did not count.
     - The script reads the open net's name from the router's own output,
       routes that net again, and fails where the route leaves more markers
       than the detailed route it started from.
     - 20261223-release-1.1.
   * - C23
     - The partitions' ECO took the first 100 pins short of its hold margin,
       and the bank's pin at +5.2 ps at FF was not among them. Taking every
       pin found 1,427 in the bank at 14 ps, and an SRAM's bus pin
       (``wd_in[160]``) broke the name lookup.
     - The ECO takes every short endpoint, keeps the pins as objects, and
       first swaps the registers that launch those paths from LVT to RVT where
       setup through them and hold into them allow; only pins still short get
       a buffer. No capture register or clock cell changes flavor for hold.
     - 20261223-release-1.1-budget-views.
   * - C24
     - The hold-buffer route stopped on a scan flop's ``SE`` pin without an
       access point (DRT-1231) in both partitions, on flops that were not
       swapped, and ``u_fill``'s route then kept 62 markers through every
       iteration.
     - New hold buffers keep a free site on each side while they are
       legalized.
     - 20261223-release-1.1-budget-views.
   * - C25
     - The top, repaired on the partitions' views, took more than the port
       budgets on 45 of 346 groups at SS and 12 at FF (run
       20261223-release-1.1-eco), so each partition's sign-off did not hold at
       the top.
     - From its floorplan to detailed routing the top is timed on budget
       views, each port's arcs bounded by the partition's budgets
       (``flow/scripts/budget_views.py``). A path between two partitions is
       bounded at its receiving input only, and the scan ports stay free; with
       both ends bounded, the first top on them missed the bounds by 306 ps.
     - Open. 20261223-release-1.1-budget-views shows the failure; on
       20261223-release-1.1-one-end-budgets 9 groups miss at SS (worst
       -29.5 ps) and 6 at FF (worst -24.7 ps).
   * - C26
     - The top's tree, its ECO and ``make report-budgets`` counted a
       partition's registers from the view's late latency without derates,
       which stood 8 to 10 ps after the registers that flat timing reads, and
       the ECO read the arrivals late, so that it moved ``u_fill`` 17 ps away
       from its aim.
     - Each view gives its registers' mean midway between early and late,
       derated, at each clock slew; the top takes it at the slew of the pin,
       and the ECO measures the top midway as sign-off does. The ECO then
       swaps clock buffer flavors (the top's tree to RVT, a partition's leaf
       and delay buffers either way) on each swap's timed effect.
     - 20261223-release-1.1-budget-views.
   * - C27
     - One BUFx4 RVT a delay step (about 35 ps at SS) left ``u_bank0`` and
       ``u_bank1`` 16 to 17 ps from their aim on the tree's own estimate.
     - Each step takes the buffer among five that lands nearest the aim.
     - 20261223-release-1.1-budget-views.
   * - C28
     - Intended skews: ``u_fill`` +60 ps and the north banks +20 ps. The
       fill and eviction boundaries into ``u_fill`` are the top's closest
       (+14.4 and +15.6 ps flat at SS on the last top), and the budgets of
       every partition were derived on a top built with both skews, so
       removing the north banks' +20 ps would take 20 ps from every input
       margin of those banks (``req_ppage`` of ``u_bank0`` had -7.7 ps).
     - Both skews are kept; the north banks' one for the budgets that count
       from it, until budgets are derived on a top without it.
     - 20261223-release-1.1-eco (flat boundaries and budgets).
   * - C29
     - The bank's hold repair after the tree did not loop. About 4,570 pins
       (scan inputs behind the gated trees, SRAM write data with a 50 ps hold
       time) started short of the 20 ps margin at FF, together by about
       150 ns, and a BUFx2 gives about 12 ps at FF, so repair spent its 37%
       limit with 2,503 pins still short and the worst at -0.04 ps. The
       listing after RSZ-0060 used the margin in the wrong unit and printed
       one pin.
     - Hold is repaired in its own call with HB4xp67 allowed for that call
       (``HOLD_BUFFER_CELL``, about 35 ps at FF), twice, the second time on the
       legal placement. A limit reached now stops the stage, and the pins
       short of the margin are listed on every run. On a copy of the bank's
       tree, every pin reached 20 ps with 4,445 cells.
     - 20261223-release-1.1-one-end-budgets.
   * - C30
     - The budgets at the two ends of a path between two partitions were each
       derived from the other end's real time plus the allowance, so both
       partitions are granted the path's whole slack. Where that slack exceeds
       the two allowances, the two budgets cannot be taken together: the
       banks' ``wr_ready`` missed its output budget by 20.0 to 28.1 ps while
       ``u_fill``'s ``bank_wr_ready`` met its input budget by 64.5 ps.
     - The derivation must split such a path's slack between its ends, so
       that the input budget and the output budget together cover the two
       times outside, the path's slack and one allowance for the top's wire:
       done in C32, not yet applied.
     - 20261223-release-1.1-one-end-budgets.
   * - C31
     - On budget views, the top's ECO undid six of the seven clock flavor swaps
       that its balance chose, since each made the worst hold at FF worse
       while a miss of the bounds (``u_fill/flush_req``) kept it negative.
     - The top's ECO takes the partitions' own views, as sign-off does.
     - 20261223-release-1.1-one-end-budgets.
   * - C32
     - C30's case: the two budgets of a path between partitions each granted
       the path's whole slack.
     - ``scripts/write_budgets.py`` splits it. ``make report-budgets`` traces
       each partition input back through the top's buffers to a driving
       partition output and gives the top's own time D between the pins; the
       two budgets must then cover P + D + A together, and each end takes its
       outside time plus the larger of A and half of what the sum needs. The
       other end's move to its aim counts at both ends. The new budgets have
       not been derived yet.
     - ``tests/test_write_budgets.py`` (split, tight path, moves, failures on
       a missing table and a driver without a row); no top run yet.
   * - C33
     - Over ``u_fill``, which blocks M1 to M6 from 0.247 um up, the top
       routes on M7 alone. Where track assignment put a micro-op wire one
       track beside its 0.256 um pin at the south edge, the router stepped
       over on M6 inside ``u_fill``: 149 markers on 41 nets in a trial top on
       placed partitions (shorts with ``u_fill``'s obstruction and its VSS
       pin, cut spacing on V6).
     - Each micro-op pin runs on its own track across ``u_fill`` to 0.6 um
       above it (45.42 um), where M6 is free; none lies on a strap (nearest
       0.144 um).
     - 20261223-release-1.1-make-signoff: the trial top and the release top
       both routed to 0 markers.
   * - C34
     - After the clock balance, the top's worst path at SS, ``snoop_valid``
       into ``u_fill``, ran through a port buffer and four BUFx12f repeaters
       that were all LVT: +5.7 ps on the views and -0.6 ps in flat timing.
       The top's ECO took only RVT cells to LVT.
     - The top loads SLVT from its ECO on, and its margin swaps take LVT
       cells to SLVT too (registers and clock cells aside), while hold at FF
       stays at 10 ps: 10 swaps, +26.9 ps on the views.
     - 20261223-release-1.1-make-signoff: flat setup at SS across the snoop
       boundary +22.7 ps (``make report-flat-boundaries``).
   * - C35
     - The north banks were aimed 20 ps after the top's registers for
       ``u_fill``'s kill and write ports into them (+12.5 ps at release 1.0's
       closure). On the release 1.1 top they landed at +3.0 and +7.4 ps,
       17.0 and 12.6 ps short of that aim, so ``make check-clock-balance``
       failed, while flat timing at SS still gave those ports 119.6 ps or
       more, the banks' lookups 220.5 ps or more and hold into them 74.1 ps
       or more at FF. ``u_fill``'s +60 ps has its reason on the same layout:
       the snoop port into it had 22.7 ps at +67.6 ps.
     - The north banks are aimed with the others (``PARTITION_CLOCK_SKEW`` =
       ``u_fill 60``), and the top's ECO aims its flavor swaps at 30 ps of
       setup on the views (``SETUP_ECO_MARGIN``), since flat timing read the
       worst boundary 4.2 to 6.3 ps below the views.
     - 20261223-release-1.1-make-signoff: partitions within 7.5 ps of their
       aims at SS, flat setup at SS across every boundary +23.6 ps or more.
   * - C36
     - The top's ECO balanced the partitions by swapping single buffers of
       its own tree to RVT. Three of them lay on the branch that clocks the
       lookup registers, not on that of the register that the port delays
       refer to, so hold at FF on the lookup inputs fell from +2.1 to
       -7.0 ps, the balance took them back, and ``u_bank2`` and ``u_fill``
       landed 11.3 and 10.8 ps from their aims in flat timing at SS.
     - The top's tree moves only by whole levels that clock every one of its
       registers and hold only LVT buffers, so the top's registers keep their
       skew among themselves and against the reference register; a
       partition's leaf and delay buffers move one at a time.
     - 20261224-release-1.2-clock-balance: largest offset 6.1 ps in the ECO,
       every partition within 9.3 ps of its aim at SS in flat timing, hold at
       FF +11.1 ps at sign-off.
