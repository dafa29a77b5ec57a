Flat timing of the release layout
=================================

The release layout of the top (commit d95915b, run 20261221-release) was
timed flat in sta, every level's netlist with its own extraction from
sign-off, in both modes at SS and FF (``make check-flat-timing``), and the
worst path across each boundary was reported in func mode
(``make report-flat-boundaries``). Both read sign-off's final netlists and
SPEF files of that run.

.. code-block:: text

   FLAT func  SS setup WNS      1.8 TNS        0.0  hold WNS     10.4 TNS        0.0  (ps), 0 drivers unannotated
   FLAT func  FF setup WNS    222.2 TNS        0.0  hold WNS      3.9 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift SS setup WNS    575.9 TNS        0.0  hold WNS     32.0 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift FF setup WNS    914.2 TNS        0.0  hold WNS      6.3 TNS        0.0  (ps), 0 drivers unannotated

Against the top's sign-off on the partitions' views, flat setup at SS reads
2.4 ps worse (+1.8 against +4.2 ps, both on the fill bus into ``u_fill``)
and hold at FF 1.2 ps worse (+3.9 against +5.1 ps).

.. list-table::
   :header-rows: 1

   * - Boundary
     - Setup at SS (ps)
     - Endpoint
     - Hold at FF (ps)
     - Endpoint
   * - lookup into u_bank0
     - 322.8
     - ``u_bank0/r_key[24]$_DFF_P_/D``
     - 48.5
     - ``u_bank0/r_key[34]$_DFF_P_/D``
   * - lookup into u_bank1
     - 319.8
     - ``u_bank1/r_ppage[4]$_DFF_P_/D``
     - 44.8
     - ``u_bank1/r_valid$_SDFF_PN0_/D``
   * - lookup into u_bank2
     - 326.0
     - ``u_bank2/r_key[13]$_DFF_P_/D``
     - 47.0
     - ``u_bank2/r_ppage[27]$_DFF_P_/D``
   * - lookup into u_bank3
     - 272.3
     - ``u_bank3/r_ppage[21]$_DFF_P_/D``
     - 49.9
     - ``u_bank3/r_key[30]$_DFF_P_/D``
   * - u_bank0 to return
     - 383.5
     - ``u_return0.uop_data[140]$_DFF_P_/D``
     - 98.0
     - ``u_return0.uop_next[2]$_DFF_P_/D``
   * - u_bank1 to return
     - 315.1
     - ``u_return0.uop_next[3]$_DFF_P_/D``
     - 75.3
     - ``u_return1.uop_data[125]$_DFF_P_/D``
   * - u_bank2 to return
     - 377.7
     - ``u_return0.uop_data[0]$_DFF_P_/D``
     - 80.4
     - ``u_return0.uop_data[116]$_DFF_P_/D``
   * - u_bank3 to return
     - 251.6
     - ``u_return0.uop_data[162]$_DFF_P_/D``
     - 82.1
     - ``u_return0.uop_data[118]$_DFF_P_/D``
   * - fill into u_fill
     - 1.8
     - ``u_fill/u_path.u_f1.q[106]$_DFF_P_/D``
     - 78.9
     - ``u_fill/u_path.port_killed$_SDFFE_PP0P_/D``
   * - u_fill to u_bank0 write
     - 56.9
     - ``u_bank0/u_queue.entry_valid[5]$_SDFF_PN0_/D``
     - 198.7
     - ``u_bank0/u_queue.gen_entry[7].u_entry.entry_data[113]$_DFF_P_/D``
   * - u_fill to u_bank0 kill
     - 34.2
     - ``u_bank0/u_valid.valid_bits[7]$_SDFF_PN0_/D``
     - 176.5
     - ``u_bank0/walk_done$_SDFFE_PN1P_/D``
   * - u_fill to u_bank1 write
     - 51.1
     - ``u_bank1/u_queue.entry_valid[5]$_SDFF_PN0_/D``
     - 208.4
     - ``u_bank1/u_queue.gen_entry[7].u_entry.entry_data[87]$_DFF_P_/D``
   * - u_fill to u_bank1 kill
     - 37.8
     - ``u_bank1/u_valid.valid_bits[7]$_SDFF_PN0_/D``
     - 192.7
     - ``u_bank1/walk_page[36]$_DFF_P_/D``
   * - u_fill to u_bank2 write
     - 125.4
     - ``u_bank2/u_queue.head_way[1]$_DFF_P_/D``
     - 94.3
     - ``u_bank2/u_queue.gen_entry[7].u_entry.entry_data[240]$_DFF_P_/D``
   * - u_fill to u_bank2 kill
     - 48.0
     - ``u_bank2/u_valid.valid_bits[7]$_SDFF_PN0_/D``
     - 109.9
     - ``u_bank2/walk_page[36]$_DFF_P_/D``
   * - u_fill to u_bank3 write
     - 137.7
     - ``u_bank3/u_queue.head_way[1]$_DFF_P_/D``
     - 102.1
     - ``u_bank3/u_queue.gen_entry[1].u_entry.entry_data[223]$_DFF_P_/D``
   * - u_fill to u_bank3 kill
     - 52.2
     - ``u_bank3/u_valid.valid_bits[7]$_SDFF_PN0_/D``
     - 143.9
     - ``u_bank3/walk_page[36]$_DFF_P_/D``
   * - snoop into u_fill
     - 49.8
     - ``u_fill/u_engine.kill_paddr[17]$_DFF_P_/D``
     - 21.5
     - ``u_fill/u_engine.kill_paddr[6]$_DFF_P_/D``
   * - evict into u_fill
     - 2.7
     - ``u_fill/u_engine.kill_paddr[35]$_DFF_P_/D``
     - 37.2
     - ``u_fill/u_engine.evict_line[7]$_DFF_P_/D``

The closest boundary is the fill bus into ``u_fill``. Its worst path spends
140 ps in four hold buffers and the port buffer inside ``u_fill``, which the
partition's own hold repair put there against its input budget's minimum
delay of 0 ps. On the top, hold at ``u_fill``'s fill pins has 92.1 ps at FF
(``make report-budgets``), most of it from those buffers. A minimum input
delay taken from the top's layout would give part of that time back, but
changes the partition's constraints and rebuilds it, which this release did
not do.

Not run: the boundary report in shift mode (its make target times func
only), and flat timing of the top built afterwards with the extra M5 pair.
