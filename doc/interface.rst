Klamath-UOC interface
=====================

Klamath-UOC is the micro-op cache of one server core. It holds 4,096 decoded
64-bit micro-ops in four banks of 64 sets by four ways, looks up two 32-byte
fetch windows in every cycle of ``clk`` and returns up to eight micro-ops a
cycle. This note gives what is seen at the ports and in the registers of the
top (``klamath_uoc``), and the ports between the top and its partitions
(``uoc_bank``, ``uoc_fill``). A testbench and a reference model can be written
from it alone.

Conventions
-----------

* Edges are rising edges of ``clk`` unless ``hclk`` is named. "Sampled at edge
  e" means the value present just before edge e.
* A valid/ready port transfers at every edge at which both are 1. Once
  ``valid`` is 1, the payload and ``valid`` must stay unchanged until the
  transfer. Every ``ready`` output comes from a register.
* The senders on the fill, snoop and eviction ports are reset with ``rst_n``
  and hold ``valid`` at 0 while it is low.
* A window address is ``laddr[47:5]`` and ``laddr[4:0]`` is the entry offset.
  Bank is ``laddr[6:5]``, set is ``laddr[12:7]``, the linear tag is
  ``laddr[47:13]``. The physical line of a window is ``{ppage, laddr[11:6]}``
  and is written ``paddr[51:6]``. Alias is ``laddr[12]`` and the window half
  is ``laddr[5]``.
* Micro-op i of a line is bits ``64*i+63 : 64*i`` of its 256-bit data.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - core clock, 1.25 ns. All ports but AHB-Lite are synchronous to it.
   * - ``rst_n``
     - active-low reset of the ``clk`` domain. Asserts asynchronously, is
       released through a two-flop reset synchronizer and a pipelined tree.
   * - ``hclk``
     - AHB-Lite clock, 2.0 ns, asynchronous to ``clk``.
   * - ``ahb_hresetn``
     - active-low synchronous reset of the ``hclk`` domain (no synchronizer).

Leaving reset. Let edge 1 be the first ``clk`` edge at which ``rst_n`` is
sampled high. Lookups sampled at edge 6 and later are served. Lookups sampled
at earlier edges are ignored and return nothing. ``fill_ready``,
``snoop_ready`` and ``evict_ready`` are 0 up to and including edge 6, so the
first transfer on these ports can happen at edge 7.

Entering reset. ``uop0_valid``, ``uop1_valid`` and every ready output of the
``clk`` domain are cleared by the third ``clk`` edge after ``rst_n`` falls (so
they are sampled 0 from the fourth edge on), and stay 0 until they are allowed again as stated above. Reset empties the cache:
every valid bit, every write queue, the fill pipeline and the snoop and
eviction engine are cleared, the control register returns to its reset value
and the event counters read 0. The inclusion array is not cleared, because it
may name more ways than hold a line. A reset of ``rst_n`` alone leaves the
``hclk`` domain running (see AHB-Lite below).

``test_mode`` = 1 bypasses the reset synchronizer so that ``rst_n`` drives the
reset tree directly. ``scan_en`` = 1 selects scan shift and holds every SRAM
chip enable off. Both are 0 in functional operation.

Lookup and return
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``lookupN_valid``
     - in
     - 1
     - a lookup of window N (N = 0, 1) in this cycle
   * - ``lookupN_laddr``
     - in
     - 48
     - linear address: window address and entry offset
   * - ``lookupN_ppage``
     - in
     - 40
     - physical page from the instruction TLB
   * - ``uopN_valid``
     - out
     - 1
     - a result of slot N
   * - ``uopN_hit``
     - out
     - 1
     - slot N hit
   * - ``uopN_conflict``
     - out
     - 1
     - look up again: the result is a miss that must not be decoded or filled
   * - ``uopN_count``
     - out
     - 3
     - micro-ops in the way, 1 to 4
   * - ``uopN_next``
     - out
     - 6
     - entry offset at which the window continues, 32 when it ends
   * - ``uopN_data``
     - out
     - 256
     - four micro-ops

There is no handshake. A lookup sampled at edge e returns its result after
edge e+4, so that the micro-op queue samples it at edge e+5 (5 cycles). Every
bank has exactly this latency. Slot N carries window N.

* While ``uopN_valid`` is 0 the other outputs of slot N carry no meaning.
* ``uopN_valid`` is 1 exactly when ``lookupN_valid`` was sampled 1 at edge e
  and the cache was out of reset (edge 6 or later).
* A hit needs a valid way in the window's bank and set whose linear tag
  (``laddr[47:13]``), entry offset (``laddr[4:0]``) and physical page all
  equal the lookup's. Then ``uopN_hit`` = 1 and count, next and data are the
  way's. Otherwise ``uopN_hit`` = 0 and count, next and data are 0.
* Page remap. If a valid way matches in linear tag and entry offset but not in
  physical page, the lookup misses and the way's valid bit is cleared. A
  lookup sampled at e+3 or later no longer sees the way.
* Bank conflict. If both windows are valid and map to one bank, slot 0 is
  served and slot 1 returns ``valid`` = 1, ``hit`` = 0, ``conflict`` = 1.
* Forced miss. A write or page-walk step that has waited 16 cycles for its
  bank's SRAMs takes the next SRAM cycle. A lookup of that bank in that cycle
  returns ``hit`` = 0, ``conflict`` = 1 even if the window is cached. The
  front end looks up again and does not decode the window. Lookups are never
  stalled.
* ``CTRL.ENABLE`` = 0 makes every result a miss with ``conflict`` = 0, bank
  conflicts included. Fills, snoops and evictions still work.

Fill
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - handshake
   * - ``fill_laddr``
     - in
     - 48
     - window address and entry offset of the way
   * - ``fill_ppage``
     - in
     - 40
     - physical page the micro-ops were decoded from
   * - ``fill_icidx``
     - in
     - 9
     - instruction-cache line index of the window's line
   * - ``fill_count``
     - in
     - 3
     - micro-ops in the way, 1 to 4
   * - ``fill_next``
     - in
     - 6
     - entry offset at which the window continues, 32 when it ends
   * - ``fill_data``
     - in
     - 256
     - micro-ops, unused slots as the decoders give them

A fill writes one way of the window's bank and set. The way is chosen round-
robin for each bank and set: the pointer of a bank and set advances by one for
every fill that reaches the third fill stage, killed or not, and the valid
bits are not consulted. Reset sets every pointer to way 0. When the write
completes, any other valid way of the set with the same linear tag and entry
offset is invalidated, so at most one way of a set can hit a lookup. The
inclusion entry of ``fill_icidx`` gets the way's bit before the line enters
the bank's write queue.

``fill_ready`` falls when the fill pipeline cannot move, which happens when the
target bank's write queue is full, when the inclusion array is busy with a
snoop or eviction, and in the cases below. A fill accepted at edge f becomes
visible to lookups no earlier than edge f+5; when it becomes visible depends
on the bank's traffic, and the order between a fill and a lookup of the same
window is free until then.

Rules of the fill and coherence interface (kept by the decoders and the
instruction cache). The coherence models found a stale hit or a lost inclusion
bit for each rule that was left out.

* A way never holds an instruction that crosses the 64-byte line of its
  window; such an instruction is supplied by the decoders themselves.
* When a snoop or eviction of a line is presented, the decoders drop every
  decode of that line still in flight, and present no fill of that line until
  the snoop or eviction has been accepted. A page invalidate does the same for
  every line of its page.
* When the instruction cache replaces the line at an ``icidx``, no fill or
  snoop with that ``icidx`` is presented until the eviction of the replaced
  line has been accepted.
* An eviction of a line is not presented while a snoop of that line waits on
  the snoop port.

Snoop, page invalidate and eviction
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``snoop_valid``, ``snoop_ready``
     - in, out
     - 1, 1
     - handshake
   * - ``snoop_page``
     - in
     - 1
     - page invalidate: ``snoop_paddr[51:12]`` names a page
   * - ``snoop_paddr``
     - in
     - 46
     - physical line ``paddr[51:6]``
   * - ``snoop_icidx``
     - in
     - 9
     - instruction-cache index of the line (ignored for a page)
   * - ``evict_valid``, ``evict_ready``
     - in, out
     - 1, 1
     - handshake
   * - ``evict_paddr``
     - in
     - 46
     - physical line being evicted from the instruction cache
   * - ``evict_icidx``
     - in
     - 9
     - its instruction-cache index

A snoop and an eviction can be accepted at the same edge. The snoop's kill is
sent first and the eviction's one cycle later, and the two inclusion entries are
read and cleared one after the other. An eviction can be accepted while a page
walk is in progress.

Line snoop or eviction of line L at ``icidx`` I, accepted at edge t:

#. Kill. In the cycle after acceptance (for an eviction, the first cycle
   after acceptance in which no snoop kill is sent) a kill of L is sent. At
   the end of that cycle every queued write of L in the four banks, including
   one between its two SRAM writes, every fill of L in the fill pipeline and a
   fill of L that was already on the fill port at the start of that cycle are
   dropped. A fill of L first presented during that cycle is kept. A held fill
   that was killed is accepted later and discarded.
#. The inclusion entry I is read. Its ways are invalidated in banks
   ``{paddr[6], 0}`` and ``{paddr[6], 1}`` at set ``{alias, paddr[11:7]}``,
   and the entry is cleared.
#. From acceptance until the entry is cleared, a fill with ``icidx`` I is held
   before it reads the inclusion array.

A lookup sampled at edge t+6 or later misses every way of L that was valid or
queued at edge t. ``snoop_ready`` and ``evict_ready`` rise again no later than
edge t+8 when the fill pipeline is idle. When, in addition, no other snoop,
eviction or page invalidate is in progress, the ready of the port that took
the request is sampled 0 at edges t+1 and t+2 and 1 at edge t+3.

Page invalidate of page P accepted at edge t: in the next cycle a page kill of
P drops every queued write and fill of P as above, and each bank then walks
its 64 crosscheck rows, clearing every way whose page is P. Its
``snoop_icidx`` is ignored, and fills of other pages go on during the walk. ``snoop_ready``
stays 0 until all four banks have finished. The wait of an SRAM operation (W1,
W2 or walk step) is counted from the cycle in which it becomes ready to issue
(W1 from the cycle after its write enters the bank's queue or after the W2
before it, W2 from the second cycle after its W1), and when several have
waited 16 cycles the one that has waited longest goes first (W2, then W1,
then the walk on a tie). Every W1, W2 and walk step therefore waits at most
18 cycles, and a walk ends within 64 x 18 + 4 cycles of the page kill.
``snoop_ready`` is sampled 1 again no later than edge t + 64 x 18 + 8. A
lookup sampled after ``snoop_ready`` rises misses every way of P that was
valid or queued at edge t. A fill of P accepted after edge t may or may not
be cleared by the walk. The inclusion array is not changed.

Flush-all (``CTRL.FLUSH``) clears every valid bit and kills every queued
write, every fill in the fill pipeline and a fill held on the port, in one
cycle. A lookup sampled 6 edges after the ``clk``-domain write of the register,
which comes before the write's AHB-Lite response, misses everything that was
cached or queued before it.

AHB-Lite registers
------------------

The slave follows AHB-Lite with ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``
and ``ahb_hreadyout``. Only word accesses are defined; ``ahb_haddr[1:0]`` and
``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are ignored. IDLE and BUSY
transfers get a zero-wait OKAY. Every access waits while it crosses to the
``clk`` domain and back through a four-phase request/acknowledge handshake
with two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] ENABLE; [1] FLUSH, write 1 to flush all, reads 0; [2] CLEAR,
       write 1 to clear every counter, reads 0
   * - 0x004
     - STATUS
     - RO
     - 0x0
     - [0] WALK, a page invalidate is in progress
   * - 0x008
     - CONFIG
     - RO
     - 0x00040400 | WQ_DEPTH
     - [3:0] write-queue depth, [11:8] banks, [19:16] ways, [31:24] 0
   * - 0x010
     - LOOKUPS
     - RO
     - 0
     - results (``uopN_valid`` = 1), both slots
   * - 0x014
     - HITS
     - RO
     - 0
     - returned hits
   * - 0x018
     - CONFLICTS
     - RO
     - 0
     - results with ``conflict`` = 1, forced misses included
   * - 0x01C
     - FORCED
     - RO
     - 0
     - forced misses
   * - 0x020
     - FILLS
     - RO
     - 0
     - accepted fills, those later killed or dropped included
   * - 0x024
     - SNOOPS
     - RO
     - 0
     - accepted line snoops
   * - 0x028
     - EVICTS
     - RO
     - 0
     - accepted evictions
   * - 0x02C
     - PAGEINV
     - RO
     - 0
     - accepted page invalidates

The write-queue depth WQ_DEPTH is 8 in this design, so CONFIG reads
0x00040408. Counters are 32 bits and wrap. Writes to read-only or unmapped offsets are
ignored; reads of unmapped offsets return 0. All these get OKAY.

An access whose address phase is sampled from the second ``hclk`` edge after
``rst_n`` falls up to the second ``hclk`` edge after edge 6 completes with a
two-cycle ERROR response and has no effect. One sampled from the fourth
``hclk`` edge after edge 6 is served. In between, and for an access started
earlier, either response can come.
After ``ahb_hresetn`` rises, the first transfer is accepted and completes
normally; it may wait until the handshake of an access that was cut short by
the reset has returned to idle. A write whose handshake was started before
``ahb_hresetn`` fell may or may not take effect, and has done so before the
first transfer after the release completes.

Scan and test
-------------

``scan_in[23:0]`` and ``scan_out[23:0]`` carry 24 chains: bits 4b+3 to 4b of
bank b (b = 0 to 3), bits 19 to 16 of ``u_fill`` and bits 23 to 20 of the
top. The chains are stitched after placement. In the RTL each ``scan_out`` is
0.

Partition ports
---------------

``uoc_bank`` (four copies; the top ties nothing, and the bank does not know its
own number):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's tree, registered once inside.
       ``wr_ready`` is sampled 0 from the second edge after ``rst_n`` is
       first sampled low to the first edge after it is first sampled high,
       and requests sampled from the edge before the first low sample up to
       the first high sample return no result.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``req_valid``, ``req_set``, ``req_tag``, ``req_offset``, ``req_ppage``
     - in
     - 1, 6, 35, 5, 40
     - lookup, registered at R (edge 2)
   * - ``res_valid``, ``res_hit``, ``res_forced``, ``res_count``,
       ``res_next``, ``res_data``
     - out
     - 1, 1, 1, 3, 6, 256
     - result register C (edge 4)
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - write port handshake. ``wr_ready`` is 1 when the queue has room.
       ``wr_valid`` is never 1 in a cycle with ``kill_valid`` or ``flush``.
   * - ``wr_set``, ``wr_way``, ``wr_tag``, ``wr_offset``, ``wr_count``,
       ``wr_next``, ``wr_ppage``, ``wr_data``
     - in
     - 6, 2, 35, 5, 3, 6, 40, 256
     - the write
   * - ``kill_valid``, ``kill_page``, ``kill_paddr``
     - in
     - 1, 1, 45
     - kill of line ``paddr[51:7]`` (set bits 11:7 and page), or of page
       ``paddr[51:12]`` when ``kill_page`` is 1; a page kill also starts the walk
   * - ``flush``
     - in
     - 1
     - clear every valid bit and drop every queued write
   * - ``inv_valid``, ``inv_index``, ``inv_mask``
     - in
     - 1, 5, 8
     - clear valid bits of set ``{a, inv_index}``, way w, where
       ``inv_mask[4a+w]`` is 1
   * - ``walk_done``
     - out
     - 1
     - 0 from the edge after a page kill until the walk has finished

``uoc_fill``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 1, 4, 4
     - clock, reset registered once inside, and scan, as for the bank
   * - ``fill_*``, ``snoop_*``, ``evict_*``
     -
     -
     - the top's ports, passed through
   * - ``flush_req``
     - in
     - 1
     - one-cycle flush request from the control register
   * - ``bank_wr_valid``, ``bank_wr_ready``
     - out, in
     - 4, 4
     - write handshake of each bank
   * - ``bank_wr_set`` ... ``bank_wr_data``
     - out
     - 353 in all
     - the write, shared by the four banks
   * - ``bank_kill_valid``, ``bank_kill_page``, ``bank_kill_paddr``
     - out
     - 4, 1, 45
     - kill; a line kill is sent to the two banks of the line's half
       ``{paddr[6], x}``, a page kill to all four
   * - ``bank_flush``
     - out
     - 1
     - flush of all four banks
   * - ``bank_inv_valid``, ``bank_inv_index``, ``bank_inv_mask``
     - out
     - 4, 5, 16
     - invalidate; bank b takes ``bank_inv_mask[8*b[0]+7 : 8*b[0]]``
   * - ``bank_walk_done``
     - in
     - 4
     - each bank's ``walk_done``
   * - ``walk_busy``
     - out
     - 1
     - STATUS.WALK
