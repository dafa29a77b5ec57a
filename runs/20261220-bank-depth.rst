Bank write-queue depth
======================

The plan sized the bank for 19,000 cells with a write queue of four entries,
and allows a depth of 2 to 8. The first synthesis of ``uoc_bank`` in the flow
came out far below that, so we set ``WQ_DEPTH`` from the synthesized counts
before the bank was floorplanned.

What was run
------------

* A quick Yosys map of ``uoc_bank`` at depths 2, 4 and 8, with the flow's
  cell list and the SS libraries, to see how the count moves with the depth.
* The flow's synthesis at depth 4, which was then the default of the RTL.
* A trial synthesis in the flow at depth 8 (``WQ_DEPTH`` set as a top
  parameter, in its own work folder), with every other setting unchanged.

Yosys counts the six ``fakeram7_64x256`` as cells. The quick map's figures
below leave them out. The flow's figures keep them, as its statistics report
gives them.

.. code-block:: text

   quick map, depth 2:    7644 1.13E+03 cells
   quick map, depth 4:    8929 1.43E+03 cells
   quick map, depth 8:   11397 2.08E+03 cells
   flow, depth 8:        13117 1.13E+04 cells
                         4009 1.17E+03   DFFHQNx1_ASAP7_75t_L
                            6  9.1E+03   fakeram7_64x256
      Chip area for module '\uoc_bank': 11250.802380

.. list-table::
   :header-rows: 1

   * - Depth
     - Quick map, standard cells
     - Flow synthesis, cells with the SRAMs
   * - 2
     - 7,638
     - not run
   * - 4
     - 8,923
     - 10,584
   * - 8
     - 11,391
     - 13,117

The statistics report of the depth-4 synthesis was overwritten by the next
run of the flow, so only its count is kept.

Decision
--------

Each entry holds set, way, tag entry, page and the 256-bit line, so each entry
adds about 620 cells in the quick map and about 630 in the flow. Even the largest accepted
depth leaves the bank about 31% under the plan's estimate. We took depth 8,
the nearest to 19,000 within the accepted range, and added no logic to make
up the rest. The plan's floorplan derivation now uses the synthesized areas.

At depth 8 the bank has 4,009 flops. Its outline at 52% went from 141.966 um
to 150.876 um wide, with the height fixed at 150.120 um by the SRAM columns.

Unchecked
---------

* Depth 4 was placed once with an earlier state of the flow (setup +58 ps at
  SS, no overflow, 142.0 x 150.1 um), before setup repair ran at placement.
  Depth 8 was placed with the later flow (see the placement record), so the
  two slacks do not compare, and the cost of the depth in timing is not
  measured.
* The kill compares its line with every queued entry, so depth 8 doubles the
  fan-in of the kill path. That path is the bank's worst at placement.
