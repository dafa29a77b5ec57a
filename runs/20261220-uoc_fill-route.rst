Routing and sign-off of uoc_fill
================================

We took ``uoc_fill`` from placement to GDS with ``make finish-uoc_fill``, wrote
its views with ``make abstract-uoc_fill`` and ran ``signoff run
signoff/uoc_fill.toml`` on the result. The clock tree is described in the run
record of the partitions' clock tree.

Two faults stopped the first attempts:

* The outline had just gained a spare row below the core, and the SRAMs moved
  up with the core to 0.270 um. Their M4 pin stubs then lay between tracks,
  and detailed routing stopped at DRT-0255 on every pin of the east inclusion
  SRAM. The macro script now rounds the SRAMs' y up to the M4 track pitch
  (0.288 um).
* The first timing ECO wrote the database after ``extract_parasitics``, which
  drops the router's patches. Sign-off then found 8,474 M2 min-area and 1,192
  corner-spacing markers, and DRC 8,472 V1 enclosures. The ECO now decides its
  swaps on the extracted session and applies them to the routed database in a
  second session.

Global route had no overflow (26.0% of the resources used), and detailed
routing ended with no marker after 21 minutes. Extraction then showed -8.6 ps
at SS on two port paths, from ``fill_ppage`` through the page compare of a
held fill into ``f1_valid`` and ``fill_ready_q``:

.. code-block:: text

   0.8200    1.0629 v input external delay
   0.0339    1.1198 v input444/Y (BUFx2_ASAP7_75t_L)
   0.0499    1.1698 ^ _12489_/Y (XOR2x2_ASAP7_75t_R)
   ...
   0.0308    1.4039 v _12540_/Y (OA21x2_ASAP7_75t_L)
            -0.0055   slack (VIOLATED)

The port budget of 820 ps leaves 390 ps for the compare, and the capture flop
is clocked 36 ps before the registers' mean arrival that the budget counts
from. A rerouting ECO (incremental global route and ``detailed_route`` on the
routed database) started with over 200,000 router markers and was stopped. The
ECO that stands swaps RVT cells on the failing paths for their LVT twins,
which share outline and pins, so the wires stay. Swapping only the worst path
of each endpoint (11 cells) left -5.5 ps at sign-off. Taking the 20 worst
paths of each endpoint (19 cells) gave +1.1 ps in the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Markers
   * - global route
     - -4.0, -8.2
     - +5.5
     - overflow 0
   * - routed, extracted
     - -8.6, -23.4
     - +0.7
     - 0 router, 0 antenna
   * - sign-off, 11 swaps
     - -5.5, -8.5
     - +0.7
     - DRC and LVS clean
   * - flow, 19 swaps
     - +1.1, 0
     - +0.7
     - 0
   * - sign-off, 19 swaps
     - +0.5, 0
     - +0.7
     - DRC and LVS clean

At sign-off with 11 swaps, 26 checks passed and only ``slack`` failed. With 19
swaps the slack check passed too. Static
IR drop was 0.63% of the supply (4.4 mV) against the specification's 1.0%, fed
over the 15 M6 pin shapes of each rail, with 9.8 mW of power of which 6.6 mW
is the two SRAMs. The views (LEF, and Liberty for SS, FF and TT, each written
in a session with its corner alone from the extracted parasitics) are in
``build/flow/uoc_fill/results/asap7/uoc_fill/base``.

Failed or unchecked
-------------------

* Hold at FF is +0.7 ps, under the 6 ps margin that we keep for flat timing
  with the top.
* The SRAM timing is from its typical view with 10% derates, so paths through
  the inclusion SRAMs are estimates.
* The cell count grew from 8,258 after synthesis to 11,210, with 1,881 hold
  buffers from the tree step, and utilization from 55% to 61%.
