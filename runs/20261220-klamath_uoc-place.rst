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
