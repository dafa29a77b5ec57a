Top placement: return bus, fill bus and partition clocks
========================================================

The top was placed on views of the placed partitions with -43.1 ps of setup at
SS and ideal clocks, and its trial global route was still in FastRoute's extra
iterations when it was stopped. We looked at three things before building the
tree: where the overflow came from, the fill bus, and the clock of the
partitions.

Return bus over u_fill
----------------------

We ran the trial route again with two congestion iterations and a congestion
report. All of the overflow was on the micro-op return, over ``u_fill`` and the
east edge of ``u_bank2``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              883265        307364           34.80%             0 /  5 / 7435
   M5              659534        160189           24.29%             0 /  5 / 6476
   M7              575865         36349            6.31%             0 /  4 / 17113
   Total          4220072        923720           21.89%            17 / 14 / 34130

   violation type: Vertical congestion
       srcs: net:uop1_data[97] net:uop1_data[145] net:uop1_data[126] net:uop1_data[125]
       comment: capacity:0 usage:4 overflow:4

Every overflowing gcell over ``u_fill`` had a capacity of 0, M7 included, and
only 213 of the 536 return nets crossed it on M7. The others detoured on M3 to
M6 through ``u_bank2``. Neither the supply grid nor the views' implant layers
were the cause: with every supply wire taken out the overflow stayed the same.
A small design of its own showed it. Forty straight nets from the south to the
north edge over one ``uoc_fill`` view overflowed on M7 (4,899), and none did
once the view's M6 obstruction was taken out of a copy of the LEF. FastRoute
therefore treats a block's M6 obstruction as blocking M7 above it as well. The
detailed router reads the obstruction per layer, and the plan's floorplan needs
M7 across ``u_fill``, so we kept the view and changed the global router.

CUGR (``global_route -use_cugr``) routed the same forty nets straight on M7.
On the placed top it left no return net in a partition, and what overflow it
had (9,448) was in the east half of the band, where the 359-bit fill bus uses
75% of the M4 tracks and 80% of M6. The top now routes globally with CUGR
through a wrapper in ``PRE_GLOBAL_ROUTE_TCL``, which routes the whole top again
for each incremental round of the stock step, and keeps 85% of M2 to M5 (the
partitions keep 75%), since its rows hold few cells.

Fill bus
--------

Setup repair at placement had taken out all but one of the repeaters that the
long-wire repair put on the fill bus, leaving 670 ps of slew at ``u_fill``'s
pins. Holding every repeater with a repeater spacing of 80 um made it worse,
because it kept seven buffers in series:

.. code-block:: text

   625.0  625.0 v input external delay
    39.3  670.5 v wire4498/Y (BUFx12_ASAP7_75t_R)
    ...seven buffers...
    11.6  990.2 v u_fill/fill_ppage[33] (uoc_fill)
  -342.6  867.4   library setup time

The spacing is now 160 um, just under the 178 um that the resizer finds best
for the estimated wire, and repair may size and add buffers but not remove
them (``SKIP_BUFFER_REMOVAL``). The view asks 342.6 ps of setup at these pins,
which leaves the top 242 ps for about 330 um of wire.

Partition clocks
----------------

Built as macro sinks, the partitions' clock pins arrived 440 to 1,060 ps after
the registers' mean, because a placed partition's view has its unbuffered
clock net behind the pin (337 fF, and a clock tree path of 1,074 ps):

.. code-block:: text

   post_cts: u_bank2/clk clock arrival slow 1221.5 ps, registers' mean 623.0 ps
   post_cts: u_fill/clk clock arrival slow 1678.5 ps, registers' mean 623.0 ps
   [INFO RSZ-0094] Found 1197 endpoints with setup violations.

The top now takes the partitions' clock pins off the tree, as the partitions
do with their SRAMs, and feeds each from a copy of the register leaf buffer
nearest to it.

Pin access
----------

The first global route of the top stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_fill/bank_flush (uoc_fill).

The partitions then stood off the top's tracks (``u_fill`` at x 150.876 um,
the north banks at y 162.0), and they are now moved onto them (``u_fill`` at
150.912, the north banks at 161.976, which leaves the band 11.856 um). The
error stayed on the same pin after the move, with nothing of the top's within
1 um of it. It went away with the view of the routed ``uoc_fill``, whose M5
obstruction ends at the pins' outer edge, where the placed one reached 0.023
um past it. We have not found why only that pin of 933 was affected.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Top placed on
     - Placed setup, SS (ps)
     - After the tree, SS setup / hold (ps)
     - FF hold (ps)
     - Global-route overflow
   * - placed views, before
     - -43.1 (TNS -452.7)
     - not run
     - not run
     - 34,130 (FastRoute, return bus)
   * - placed views, 80 um repeaters held
     - -122.7
     - -155.0 / +24.1
     - -19.2
     - not run (DRT-0073)
   * - placed views, 160 um repeaters
     - -16.2 (TNS -53.7)
     - -75.3 / +14.8
     - -39.6
     - not run (DRT-0073)
   * - routed ``uoc_fill``, placed ``uoc_bank``
     - +6.4 (TNS 0)
     - -9.1 / -74.1
     - -57.9
     - 9,250 (CUGR, 3,921 nets)

The last row's global route put the band at 90 to 120% of its M4 and M6
tracks, at the junction with the spines (x 130 to 155 um) and all along the
fill bus east of it. Its timing on global-route parasitics was -154.8 ps
(TNS -4,742.8), with no repair there, since the resizer cannot read CUGR's
routes. The fill port's input buffers had been placed at x 212.9 um, next to
``u_fill``'s side of the north spine, so the port nets run 180 um from the
strip and reach them with 560 to 723 ps of slew.

Not checked: the tree's skew (``u_bank2/clk`` at 683.6 ps against 288.5 ps at
``u_fill/clk``), and hold after the tree, where repair inserted only 6 of the
buffers that 938 endpoints needed (RSZ-0064).
