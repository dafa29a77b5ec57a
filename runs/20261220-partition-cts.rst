Clock tree of the partitions
============================

A stock tree step on ``uoc_bank`` stopped in hold repair with RSZ-0060 after
3,462 buffers, at -342 ps of hold on the write-queue entries. Two causes were
mixed in that figure. The port budgets were still counted from the ideal clock
edge, so every input reached its register some 340 ps early against the built
tree, and the SRAMs hung on a macro tree of their own. We changed the tree step
for both partitions and ran it again, on databases placed from the current RTL
and outline.

What changed
------------

* The SDC is read again in ``POST_CTS_TCL`` with ``::clock_tree_built`` set,
  so each port delay takes a reference pin at the registers' mean arrival.
  The stock repair in the tree step is off (``SKIP_CTS_REPAIR_TIMING``) and
  runs after that read instead, followed by detailed placement and a second
  setup pass on the legal placement.
* Clock wires are estimated with M5's resistance (``set_wire_rc -clock -layer
  M5``) while the tree is built.
* The SRAM clock pins are taken off the clock net before the tree is built,
  so the tree builder makes no macro tree, and are fed afterwards from the
  register tree.
* The hold margin of the partitions went from 15 to 6 ps, and repair may use
  up to half the instance count in buffers.

SRAM clock
----------

Our first attempt joined each SRAM clock pin to the register leaf net whose
driver was nearest. In the bank the nearest leaf driver of the lower data
SRAMs was 100 um away, and the pin and wire slowed that leaf, so the SRAMs and
the leaf's own registers were clocked late:

.. code-block:: text

   172.8  clock network delay (propagated)   u_queue...entry_data[171]/CLK
   347.9  clock network delay (propagated)   u_data3.u_macro/clk
   50.0   library hold time
   -144.3 slack (VIOLATED)                   u_data3.u_macro/wd_in[171]

   [INFO RSZ-0046] Found 4748 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

A copy of the leaf buffer placed at the SRAM pin took the worst hold to -83.7
ps. A copy of the register tree's root buffer, fed from the clock port's net
and placed at the pin, put every bank SRAM within 20 ps of the registers' mean
arrival at SS and left -47.3 ps of hold at FF before repair. That is the
setting now (``SRAM_CLOCK_LEVELS = 2``, which reaches the root in both
partitions). In ``uoc_fill`` the same copy clocks the two inclusion SRAMs
50 ps ahead of the registers' mean.

.. code-block:: text

   post_cts: u_data2.u_macro/clk clock arrival slow 338.1 ps, registers' mean 333.9 ps
   post_cts: u_xcheck.u_macro/clk clock arrival slow 313.7 ps, registers' mean 333.9 ps
   post_cts: u_incl.u_incl0.u_macro/clk clock arrival slow 177.5 ps, registers' mean 227.0 ps

The SRAM inputs keep over 240 ps of setup slack at SS, so their hold buffers
cost nothing in setup.

Results
-------

Slack is at SS for setup and at FF for hold, in ps, on the placement estimate
after the tree step. The two leaf rows of the fill partition and the first
leaf row of the bank ran on the placement before the outline gained a spare
row above and below the core. The other rows ran on the current one.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS before / after repair
     - Hold WNS before / after repair
     - Hold buffers
   * - bank, stock tree step
     - not reached
     - -342 / stopped
     - 3,462, RSZ-0060
   * - bank, SRAMs on the nearest leaf
     - -45.4 / stopped
     - -144.3 / stopped
     - 5,116, RSZ-0060
   * - bank, SRAMs on a copy of the root buffer
     - -32.9 / +2.2
     - -47.3 / +5.5
     - 5,212
   * - fill, SRAMs on the nearest leaf, 15 ps margin
     - -132.1 / stopped
     - -35.0 / stopped
     - 1,919, RSZ-0060
   * - fill, SRAMs on the nearest leaf, 6 ps margin
     - -132.1 / +0.7
     - -35.0 / +5.9
     - 1,940
   * - fill, SRAMs on a copy of the root buffer
     - -134.8 / +0.5
     - -34.7 / +5.9
     - 1,881

The fill partition's worst setup path before repair runs from
``bank_wr_ready[1]`` to the enable of the F3 clock gate, whose clock pin is
reached 160 ps before the registers' mean because the gated branch below it
is deep. Repair closed it by sizing alone, so the gate's enable now has no
margin at SS.

Failed or unchecked
-------------------

* Most hold buffers sit on scan shift paths (2,783 SI pins in the bank under
  6 ps before repair) and on the SRAM write data (1,380 pins). Their area
  raised the fill partition's utilization from 55% to 61%.
* The rows with a stopped repair were never routed. The two runs of the last
  setting went on to global routing.
