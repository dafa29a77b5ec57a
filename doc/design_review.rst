Klamath-UOC design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan found four more cases,
which were settled in the interface specification. Each row gives a failing case that was shown, its
severity, the fix now in the plan or the interface specification, and what
covers it. Rows R1 to R10 come from the first review and S1 to S4 from the
second. Rows from L1 on were found later by the project.

Testbench runs are named as runs of the top-level testbench, with NAME fixed
when the testbench lands. "Pending" means that nothing covers the row yet.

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
     - Pending. Planned: the top-level testbench, run test=NAME (two and three
       fills of one line on consecutive cycles, then a snoop, after which every
       way misses), and the Murphi pipeline model.
   * - R2
     - Sequential windows look up banks {0,1} and {2,3} on alternate cycles,
       so no bank has two adjacent free edges and a write that needs two never
       starts. A one-window loop looks up one bank every cycle, so a page walk
       there never ends.
     - high
     - W1 keeps the rows it reads in a merge register and W2 takes the next
       free edge. A write or walk step that has waited 16 cycles takes the next
       edge, and that lookup returns a forced miss.
     - Pending. Planned: the top-level testbench, run test=NAME (the workload,
       with concurrent fills all drained and 8 micro-ops a cycle), and run
       test=NAME (a page invalidate during a one-window loop, within the bound
       of the interface specification).
   * - R3
     - Bank 0's queue is full, so a fill of line L waits on the port. A snoop
       of L is accepted and its kill finds nothing, then the fill is accepted
       with micro-ops decoded before the store. After an eviction, its bit
       lands in an entry that belongs to another line.
     - high
     - The kill also marks a fill held on the port, which is accepted and
       dropped. The fill interface forbids a new fill of a line after its
       snoop or eviction is presented.
     - Pending. Planned: the top-level testbench, run test=NAME (a snoop and an
       eviction of L with a fill of L held on the port, after which every
       lookup of L misses).
   * - R4
     - A page invalidate of 0x12345 is accepted while bank 2 holds a queued
       fill of line {0x12345, 0x08}. The walk passes that set first, then the
       fill's W1 and W2 land and the way is valid after ``walk_done``.
     - medium
     - A page invalidate first sends a page kill to F1 to F3, the held fill and
       every bank queue, and then starts the walk.
     - Pending. Planned: the top-level testbench, run test=NAME (queued fills of
       the page in every bank at the invalidate, after which no lookup of the
       page hits).
   * - R5
     - With a synchronizer on ``ahb_hresetn`` the slave is still in reset at
       the first address phase, answers OKAY and loses a write. Lookups in the
       first cycles after ``rst_n`` rises had no stated outcome.
     - medium
     - ``ahb_hresetn`` is a synchronous reset of the ``hclk`` domain, timed as
       an AHB-Lite input. The interface specification states the edge from
       which lookups are served, and lookups before it are ignored.
     - Pending. Planned: the top-level testbench, run test=NAME (an AHB-Lite
       write and read in the first cycle after ``ahb_hresetn`` rises, lookups
       in the first cycle after ``rst_n`` rises and in the first served one).
   * - R6
     - Window 0x3000 holds six micro-ops in two ways (offsets 0 and 7). The
       return gave only hit and count, so the front end could not find the
       second way. The return was also counted as 522 pins.
     - high
     - Each way stores the next entry offset (``fill_next``, returned as
       ``uopN_next``). The return has 536 pins.
     - Pending. Planned: the top-level testbench, run test=NAME (a window in two
       ways, where a lookup at the returned next offset hits the second way).
   * - R7
     - An instruction at 0x103D to 0x1041 is cached in window 0x1020, whose
       fill names only line 0x1000. A store to 0x1040 snoops that line and
       misses the way. Across a page, the crosscheck holds only the first page.
     - high
     - A way never holds an instruction that crosses its window's 64-byte
       line, as a rule of the fill interface.
     - Nothing in the cache can check it, because the cache never sees
       instruction bytes. The testbench's fill source keeps the rule (pending).
   * - R8
     - The north spine is 60 um wide. The fill partition (about 5,900 um2 at
       54%) would be 60 x 98 um there and leave 52 um of edge for about 780
       bank ports that need about 80 um.
     - high
     - ``u_fill`` moves to the south end of the 84 um south spine (84 x 69 um),
       and the return crosses it on M7. Bank ports take the 80 um nearest the
       band.
     - Pending. Planned: the top's floorplan and placement run, with the global
       route's congestion in the spine and band.
   * - R9
     - The 364 fill pins on the band's 12 um east edge need 250 M4 and 187 M6
       tracks at 83% use, and the bus then shares the band with the lookups.
     - medium
     - The fill pins sit on the east edge of the strip beside ``u_bank1`` and
       run down into the band. The band holds cells only for port buffers.
     - Pending. Planned: the CI check of pin sides and the top's global route
       with no overflow in the band (see L1).
   * - R10
     - The top's grid was only M7 straps and the M8/M9 mesh, so the P and X
       registers, the crossbar and the AHB-Lite slave had no rails.
     - medium
     - The top's rows get M1/M2 rails and M5/M6 straps tied to M7, and their
       drop counts in the top's 2%.
     - Pending. Planned: CI's flow through placement, which fails on an
       unconnected supply, and sign-off's grid and drop checks at the top.
   * - S1
     - Line A at ``icidx`` I is evicted while a fill of line B at I follows.
       B's way bit is written into entry I before the eviction's clear, which
       then removes it, so a later snoop of B leaves B's way valid.
     - high
     - No fill with an ``icidx`` is presented while an eviction at that
       ``icidx`` is presented and not accepted (fill-interface rule). From
       acceptance until entry I is cleared, fills with ``icidx`` I are held
       before F2.
     - Pending. Planned: the top-level testbench, run test=NAME (a fill at I in
       the cycle after an eviction at I is accepted, then a snoop of the new
       line), and the Murphi pipeline model.
   * - S2
     - A flush-all cleared the valid bits but left queued writes, so a write
       queued before the flush set its way valid afterwards and stale micro-ops
       hit.
     - high
     - Flush-all kills every queued write, the one between W1 and W2, every
       fill in the fill pipeline and a held fill, in one cycle.
     - Pending. Planned: the top-level testbench, run test=NAME (a flush with
       full queues and a held fill, after which every lookup misses).
   * - S3
     - A forced miss looked like an ordinary miss, so the front end decoded
       and refilled the window. Each refill queued another write, which forced
       further misses in the same bank.
     - medium
     - A forced miss returns ``conflict`` = 1, which means look up again and do
       not decode or fill.
     - Pending. Planned: the top-level testbench, run test=NAME (a one-window
       loop with queued writes, where every forced miss has ``conflict`` set
       and the FORCED counter matches).
   * - S4
     - After a reset of ``ahb_hresetn`` alone, the ``clk`` side still holds the
       acknowledge of the access cut short by it. The first new access sees
       that acknowledge and completes on it, so a write is lost or a read
       returns stale data.
     - medium
     - A four-phase handshake in which the ``hclk`` side raises a request only
       after it sees the synchronized acknowledge low. The acknowledge
       synchronizer is not reset by ``ahb_hresetn``.
     - Pending. Planned: the top-level testbench, run test=NAME
       (``ahb_hresetn`` alone in the middle of an access, then a write and a
       read in the first cycle after it rises).
   * - L1
     - East of the spine the band carries the 364 wires of the fill bus over
       129 um. On M4 and M6 (437 tracks) that is 83%, and the top's M6 straps
       would take another 17% of the M6 tracks.
     - medium
     - The band's rows get no M6 straps and are fed by their rails and M5
       straps tied up to M7. With M2 the band has about 727 tracks, so the bus
       uses about 50%.
     - Pending. Planned: the top's global route with no overflow in the band.
   * - L2
     - The interface specification bounds a page walk at 64 x 16 cycles. A walk
       step that has waited 16 cycles can lose the next edge to an overdue W2
       or W1 of a fill of another page, which has priority, so the bound does
       not hold while the bank also drains writes.
     - low
     - None yet. The bound has to count the edge taken and the overdue writes
       ahead of the walk before a test can check it.
     - Pending.
