Flat timing of the first routed top
===================================

``make check-flat-timing`` (with ``CHECK_SIGNOFF`` pointing nowhere, so that
every level's netlist and extraction come from the flow's ``6_final.v`` and
``6_final.spef``) read the routed top, linked the four banks and the fill
partition under it with their own extractions (``read_spef -path``), and timed
each mode and corner in a session of its own. The top's layout is the one of
run 20261220-klamath_uoc-final, with 689 router violations left, and its SDC
is the top's, with the SRAMs derated by 10%.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - -142.7
     - -2,191.1
     - -25.2
     - -71.4
   * - func, FF
     - +107.5
     - 0
     - +0.4
     - 0
   * - shift, SS
     - -1,289.5
     - -2,177.6
     - -76.6
     - -153.1
   * - shift, FF
     - -1,100.0
     - -1,920.8
     - -34.2
     - -68.3

Every run failed, also because 2,065 drivers had no parasitics. They are the
top's input ports, whose nets the top's extraction does not name as the
netlist does. The worst paths:

.. code-block:: text

   func SS setup   fill_ppage[39] (input port) -> u_fill/u_path.f1_valid$_SDFFE_PN0P_    -142.7
   func SS hold    lookup1_ppage[3] (input port) -> u_lookup.ppage1[3]$_DFF_P_            -25.2
   shift SS setup  scan_in[23] (input port clocked by clk) -> u_ahb.address[0]$_DFFE_PP_  -1289.5
   shift SS setup  u_ahb.settle[2]$_SDFFE_PP1P_ -> scan_out[23] (output port)             -888.1

* The func setup miss is the fill bus that the top's own flow reports at
  -111.2 ps, here 31 ps worse with the fill partition's inside path timed
  flat instead of through its view.
* The func hold miss at SS is the lookup input that misses at FF in the
  top's flow (-9.5 ps there).
* Inside the partitions, flat hold at FF read +0.4 ps, against +0.7 ps and
  +2.6 ps in their own runs.
* In shift mode, chain 23 runs on ``hclk`` but its scan ports are timed
  against ``clk`` in the top's shift SDC, so a flat read pairs the two clocks.
  Whether sign-off's own shift run of the top reads it the same way is in its
  report.

Not run: a flat read on sign-off's own extraction of the top, which its run
writes, and any repair of these paths.
