Klamath-UOC integration notes
=============================

Klamath-UOC is the micro-op cache of one core and is delivered as one hard
block, ``klamath_uoc``, of 390.15 x 312.12 um on ASAP7. It contains four
``uoc_bank`` partitions and one ``uoc_fill`` partition, which are hardened
separately and placed as macros inside it. The chip sees only the top's pins.
The ports, cycle rules and registers are given in the interface specification
(Klamath-UOC interface), and the floorplan and clocking in the plan
(Klamath-UOC plan).

Hand-off views
--------------

``make finish`` takes every level through routing to GDS, and
``make finish-LEVEL`` one level, where LEVEL is ``klamath_uoc``, ``uoc_bank``
or ``uoc_fill``. The views of a level are written to
``build/flow/LEVEL/results/asap7/LEVEL/base/``. The LEF and Liberty views are
written by ``make abstract-LEVEL`` from the database named by
``FLOW_ABSTRACT_SOURCE``, which is the placed one (``3_place``) until the
levels are routed and must be ``6_final`` for hand-off. The SPEF comes from
the sign-off extraction, in ``build/signoff/LEVEL/parasitics/``. The chip
needs the top's views. The partitions' views are for flat timing across the
levels.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - routed layout, with the partitions' layouts merged into the top's
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model of the block, written one corner per session
   * - netlist
     - ``6_final.v``
     - final netlist with scan stitched
   * - SDC
     - ``6_final.sdc``
     - functional constraints as the flow last read them. Each mode's own
       are ``flow/LEVEL/constraints/LEVEL.func.sdc`` and ``LEVEL.shift.sdc``.
   * - SPEF
     - ``slow.spef``, ``fast.spef``, ``typical.spef``
     - parasitics of the sign-off extraction, in its parasitics folder

The corners are SS (0.63 V, 100 C), TT and FF. Setup is closed at SS and hold
at SS and FF, with 5% OCV on cells and nets. The SRAMs have only a typical
timing view, which sign-off derates by 10% at every corner, so every figure
through an SRAM is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the chip supplies
   * - ``clk``
     - core clock, 800 MHz (1.25 ns), 100 MHz in scan shift
   * - ``hclk``
     - AHB-Lite fabric clock, 500 MHz (2.0 ns), asynchronous to ``clk``,
       100 MHz in scan shift
   * - ``rst_n``
     - active low, may assert at any time, no timing needed at the pin
       because the block synchronizes its release
   * - ``ahb_hresetn``
     - active low, deasserted synchronously to ``hclk`` as AHB-Lite requires,
       timed as an AHB-Lite input
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation, 1 in scan shift

The two resets are independent. A reset of ``rst_n`` alone leaves the
AHB-Lite slave running, and a register access during it completes with ERROR.
A reset of ``ahb_hresetn`` alone leaves the cache running. The edges at which
lookups are served and the readies rise after ``rst_n`` are given in the
interface specification.

Port budgets
------------

The chip must meet these budgets, which are the specification's. They count
from the mean clock arrival at the block's port registers, with a ``BUFx2``
driver and a 10 fF load on every port. Minimum delays are 0, with 10 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Latest input arrival
     - Output required
     - Clock
   * - ``lookup0_*``, ``lookup1_*``
     - 450 ps
     -
     - ``clk``
   * - ``uop0_*``, ``uop1_*``
     -
     - 500 ps before the next edge
     - ``clk``
   * - ``fill_*``
     - 625 ps
     - 625 ps before the next edge (``fill_ready``)
     - ``clk``
   * - ``snoop_*``, ``evict_*``
     - 675 ps
     - 675 ps before the next edge (the readies)
     - ``clk``
   * - ``ahb_*``
     - 1,000 ps
     - 1,000 ps before the next edge
     - ``hclk``
   * - ``scan_*``
     - 20% of the period
     - 20% of the period
     - ``clk``

In scan shift every port gets 20% of the 10 ns period. Every ready output
comes from a register, and no path runs from an input port to an output port.

Rules the decoders and front end must keep
------------------------------------------

The block relies on rules that it does not check. The decoders and the
instruction cache keep those of the interface specification's section "Rules
of the fill and coherence interface". They cover instructions that cross a
line, decodes in flight when a snoop, eviction or page invalidate is
presented, replacement at an ``icidx`` ahead of its eviction, and evictions
behind a waiting snoop. The coherence models found a stale hit or a lost
inclusion bit for each rule that was left out.

The front end keeps the rules of the section "Lookup and return": a result
with ``conflict`` = 1 is looked up again and never decoded or filled, and a
window that continues in another way is looked up again at the offset
returned in ``uopN_next``. Every valid/ready port holds its payload until the
transfer, as the section "Conventions" states.

Scan and test
-------------

Full scan has 24 chains. Bits ``4b+3`` to ``4b`` of ``scan_in`` and
``scan_out`` belong to bank b, bits 19 to 16 to ``u_fill`` and bits 23 to 20 to
the top. The chip's tester drives ``scan_en`` = 1 and ``test_mode`` = 1 during
shift, with both clocks at 100 MHz. ``test_mode`` bypasses the reset
synchronizer so that ``rst_n`` drives the reset tree straight from the pin.
The chains are stitched after placement. Their lengths at placement are in the
plan's section "Test".

The SRAMs have no built-in self-test and are not covered by scan. Their chip
enables are held off while ``scan_en`` is 1.

Power
-----

``VDD`` and ``VSS`` are pins on M9 over the top's M8/M9 mesh. The chip's grid
connects there and may pass over the block on M8 and M9, and over the
24 x 24 um keep-out at the northeast corner, which is left free from M1 to M7
for the core's thermal sensor and process monitor.

Inside the block, the static drop is held to 3% of the supply per rail, 1.0%
within each partition and 2.0% at the top. The drop of the chip's own grid up
to the M9 pins comes on top of that and is the chip's to budget. The SRAMs
draw 62 mW (24 at 2.5 mW and 2 at 1 mW, an estimate from a typical-only
model). The logic's share comes from the workload's activity on the final
netlist and is not yet measured.

Status
------

The design is not signed off. The levels are placed and are being routed.
The README's table of targets against measured results shows what has been
run.
