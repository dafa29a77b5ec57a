Partition views against flat timing
===================================

The top's sign-off times ``u_fill`` and the four banks through their Liberty
views, and read -31.8 ps at SS on ``fill_valid`` into ``u_fill``. Flat timing
of the same layouts (the build of run 20261221-make-signoff, commits c5b2355
and 6e23d59) read -75.7 ps on the same port. We took that path through both
analyses stage by stage, then a lookup path into a bank and a return path out
of one, and then the setup and hold slack at every partition pin.

Both figures were reproduced first. The top on the views was read from
sign-off's own database, extraction, SDC and view list in an OpenROAD session
with on-chip variation, as sign-off reads it: -31.8 ps at SS and +1.2 ps hold
at FF, as in sign-off's report. In ``sta`` from the Verilog netlist the same
session reads -30.4 ps, because the port budgets' mean arrival there also
counts the five view instances. Flat timing as ``scripts/flat_timing.tcl``
reads it gave -75.7 ps and +12.3 ps.

The fill port
-------------

The endpoint inside ``u_fill`` is the skid register's clock gate, not F1's
valid flop. At an ideal edge and with the derates, the gate's enable check
needs 136.0 ps at the pin and the flop 42.9 ps. The view's 127.6 ps is the
gate's check without the derates.

.. code-block:: text

   flat   206.0  67.9 1413.7 ^ u_fill/input463/A (BUFx4_ASAP7_75t_L)
   flat    28.5  63.5 1477.3 ^ u_fill/input463/Y (BUFx4_ASAP7_75t_L)
   flat                1570.9 ^ u_fill/u_path.u_skid.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   views  203.7  67.1 1412.0 ^ u_fill/fill_valid (uoc_fill)
   views        -127.6 1380.3   library setup time

.. list-table:: ``fill_valid`` to the skid clock gate, func SS setup (ps)
   :header-rows: 1

   * - Stage
     - Old views
     - New views
     - Flat
   * - Port budget reference (mean register arrival)
     - 495.5
     - 495.5
     - 496.4
   * - Arrival at ``u_fill/fill_valid``
     - 1,412.0
     - 1,412.0
     - 1,413.7
   * - Slew at the pin
     - 203.7
     - 203.7
     - 206.0
   * - Arrival at ``u_fill/clk``
     - 1,547.9
     - 1,547.9
     - leaf output 1,545.5
   * - Pin to the gate's enable
     - in the arc
     - in the arc
     - 157.2
   * - Clock pin to the gate's clock
     - in the arc
     - in the arc
     - 53.2
   * - Setup at the pin (flat: 157.2 + 66.0 - 53.2)
     - 127.6
     - 168.6
     - 170.0
   * - Slack, with 40 ps of uncertainty
     - -31.8
     - -72.7
     - -75.7

The 41.0 ps between the old and the new setup at the pin come from three things
that ``write_timing_model`` leaves out. Each was measured by writing the model
again in ``u_fill``'s own session with one change.

* The slew at the pin. Every input is timed from an ideal edge and gets one
  scalar setup and hold. At 204 ps the input buffer takes 64 ps against 29 ps,
  and the setup reads 162.9 ps (+35.3).
* The derates. ``write_timing_model`` ignores ``set_timing_derate``: the model
  came out at 127.6 ps with views.sdc's 5%, with none and with 10%. The 5%
  late on the path and early on the clock add 10.4 ps here.
* The clock pin's slew. The clock tree inside is timed from an ideal edge. At
  the pin's 16 ps it is 4.7 ps longer, which the setup gives back.

The last 3.0 ps to flat are not the view's arcs. The view's clock pin is a
lumped capacitance, so the top's leaf buffer drives its net (9.0 fF) 1.4 ps
slower than the extracted net. Flat's budget reference also counts the
partitions' registers (+0.9 ps), and its wire to the pin is 0.8 ps longer.

Outputs have the same ideal clock edge, and a second fault. The model lumps an
output's own net into the pin's capacitance, which loses the slew that a long
net inside gives at the pin. ``res_data[195]`` has 22.1 fF inside ``uoc_bank``
and reaches its pin with 232 ps of slew, against 171 ps lumped. The old views
read 15 to 26 ps better than flat on that bit in every bank.

The fix
-------

``flow/scripts/write_views.tcl`` still writes the model, one corner a session
and without a driving cell, but keeps from it only the pins, buses, input
capacitances and clock tree path, which it takes at 20 ps of clock slew. The
arcs are timed again in the same session and written as tables with the clock
pin's slew (10, 20, 40 ps) as first axis.

* Setup and hold of each input come from the port's slack with every input 0
  ps after the edge, with the derates of ``flow/scripts/views.sdc``, at input
  slews of 10 to 320 ps. With the derates off and ideal edges this gives the
  model's own figures (``fill_valid`` 127.604 and 103.063 ps).
* Clock-to-output and output slew are timed with the output's net as extracted
  and loads of 1.44 to 92.16 fF at the pin, without derates because the top
  derates these arcs as cell delays. Output pins get no capacitance. The SPEF
  is read again for each load, since a later ``set_load`` is otherwise not
  seen (``res_data[195]`` kept 451.7 ps from 1.44 to 23.04 fF until it was).
* Between the timed slews the tables are linear within 1.0 ps of timed values
  at 20, 60 and 200 ps of input slew, and within 0.3 ps at 20 ps of clock
  slew. The top's ``post_cts.tcl`` still reads the scalar clock tree path.

The views were written with it from the build's ``6_final.odb`` and
``6_final.spef`` through the flow's own ORFS command, which reproduced the
build's views byte for byte with the old script. A corner now takes about 2
minutes for ``uoc_bank`` and 1 minute for ``uoc_fill``, against 30 and 15 s.
The LEF is unchanged.

Results
-------

The top's sign-off session on the new views, against flat timing:

.. list-table:: Worst slack of the top, func mode (ps)
   :header-rows: 1

   * - Check
     - Old views
     - New views
     - Flat
   * - Setup at SS
     - -31.8
     - -72.7
     - -75.7
   * - Hold at SS
     - +14.9
     - +14.9
     - +12.3
   * - Setup at FF
     - +192.7
     - +160.9
     - +129.4
   * - Hold at FF
     - +1.2
     - +1.2
     - +2.2

.. list-table:: Boundary paths, func SS setup (ps)
   :header-rows: 1

   * - Path
     - Old views
     - New views
     - Flat
   * - ``fill_valid`` to ``u_fill``'s skid clock gate
     - -31.8
     - -72.7
     - -75.7
   * - ``u_csr.enable`` through ``u_bank1/req_ppage[3]`` to its R register
     - +287.2
     - +231.9
     - +227.6
   * - ``u_bank3``'s ``res_forced`` to ``u_return0.uop_data[148]``
     - +270.0
     - +261.0
     - +266.5
   * - ``u_fill``'s kill into ``u_bank1/kill_paddr[9]``
     - +37.8
     - -21.8
     - -23.1

On the lookup path the pin sees 160 ps, the bank's input hold buffers take 68
ps at that slew, and the view's setup at the pin went from -89.7 to -34.4 ps
against -30.1 ps flat. On the return path the new view is 5.4 ps worse than
flat, 4.2 ps of it in the top's leaf buffer that drives ``u_bank3``'s lumped
16.8 fF clock pin. The old views hid the kill path into ``u_bank1``.

At every partition pin (4,059), the setup slack at SS and the hold slack at FF
were taken on both sides with CRPR off, since a pin's slack carries CRPR only
roughly. The flat side here has the two corrections described under flat
timing below, so that only the views differ.

.. list-table:: View-based slack less flat slack at the partitions' pins (ps)
   :header-rows: 1

   * - Pins
     - Old views, median (range)
     - New views, median (range)
     - New views within 5 ps
   * - Inputs, setup at SS
     - +44.9 (+13.7 to +85.9)
     - +1.3 (-18.8 to +5.2)
     - 2,428 of 2,522
   * - Outputs, setup at SS
     - +7.6 (+2.9 to +85.9)
     - -4.1 (-18.8 to +4.2)
     - 1,272 of 1,537
   * - Inputs, hold at FF
     - +5.8 (-14.1 to +79.2)
     - +8.6 (-2.8 to +70.3)
     - 854 of 2,522
   * - Outputs, hold at FF
     - +7.4 (-15.3 to +79.2)
     - +12.5 (+4.3 to +70.3)
     - 2 of 1,537

Setup now agrees within a few ps at most pins. The -18.8 ps pins are
``wr_tag`` bits between ``u_fill`` and ``u_bank1``, on the pessimistic side.
Hold from the top's own registers and ports agrees within 3 ps. Hold on paths
launched inside a partition does not, see below.

Flat timing
-----------

Two faults of the flat analysis itself showed up in this comparison.

* ``read_spef -path`` drops every coupling capacitor whose other node is a
  port of the partition. ``u_bank0``'s ``res_data[164]`` has 11.2 fF alone
  and 3.2 fF of wire in flat timing, 9.4 fF of it coupling to the next port
  nets in the pin window. Grounding the couplings in the partitions' SPEF
  first, as OpenSTA does by default, moved pin slacks by up to -53.6 ps at SS.
  The worst slack did not move. ``scripts/flat_timing.tcl`` should read the
  partitions' extraction with its couplings grounded.
* Flat timing's port budgets count from the mean of every register, the
  partitions' included, and sign-off's from the top's own. At SS the two
  differ by 0.9 ps, at FF by 26 ps (281.0 against 255.0 ps), so at FF flat
  timing reads hold from the top's input ports 26 ps better than sign-off.

With both corrections flat timing reads -74.8 ps and +12.3 ps at SS, and
+159.4 ps and +1.2 ps at FF.

The flat timing fix
-------------------

Both corrections are now in ``scripts/flat_design.tcl``, the flat reading
that ``scripts/flat_timing.tcl`` and ``scripts/clock_balance.tcl`` share.

* Each partition's SPEF is copied into the check's output folder with every
  coupling capacitor written as a ground capacitor on the node of the net
  that lists it. The copy is read with ``read_spef -path`` and then deleted.
  Both nets of a coupling list it (322,673 couplings in ``uoc_bank`` and
  150,263 in ``uoc_fill``), so each side keeps its share. The copies are
  byte for byte the ones used in the comparison above.
* While the SDC is read, timing is disabled at the cells that each
  partition's clock pin drives, so that ``at_mean_arrival`` finds the top's
  registers only, as sign-off does on the views. Timing is enabled again
  before anything is reported. The budget reference moves from 496.4 to
  495.5 ps at SS and from 281.0 to 255.0 ps at FF.

We ran both checks on the build of run 20261221-make-signoff, with the
scripts of commit dd398d6 and then through ``make check-flat-timing`` and
``make check-clock-balance`` with the change.

.. code-block:: text

   FLAT func  SS setup WNS    -74.8 TNS    -3203.9  hold WNS     12.3 TNS        0.0  (ps), 0 drivers unannotated
   FLAT func  FF setup WNS    159.4 TNS        0.0  hold WNS      1.2 TNS        0.0  (ps), 0 drivers unannotated

.. list-table:: Flat timing before and after the fix, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, SS
     - -75.7
     - -74.8
     - +12.3
     - +12.3
   * - func, FF
     - +129.4
     - +159.4
     - +2.2
     - +1.2
   * - shift, SS
     - +540.9
     - +540.9
     - +23.6
     - +23.6
   * - shift, FF
     - +893.3
     - +893.3
     - +2.2
     - +2.2

The func SS TNS went from -3,234.7 to -3,203.9 ps. With the grounded
couplings alone, func SS read -75.7 ps with a TNS of -3,311.3 ps and func FF
did not move, so the worst slacks moved with the budget reference only. The
worst hold at FF is now ``lookup1_laddr[2]`` into ``u_lookup.laddr1[2]``, at
sign-off's +1.2 ps. Before, it was ``u_fill``'s ``port_line_q[33]`` into
``port_killed`` at +2.2 ps. Func SS still fails on the fill port.

The clock balance reports are the same as before at SS, FF and TT, to the
0.1 ps that they print. That check takes no port budget, and the couplings
moved no clock arrival.

With ``uoc_fill``'s SS extraction left out of a copy of the sign-off folders,
each check stops before reading anything:

.. code-block:: text

   flat timing: missing .../signoff/uoc_fill/parasitics/SS.spef
   FLAT FAIL
   clock balance: missing .../signoff/uoc_fill/parasitics/SS.spef
   CLOCK FAIL

An empty file in its place fails flat timing at ``read_spef`` with a syntax
error on the copy. The checks were not run on the flow's own ``6_final``
files, which they read when sign-off's are missing.

Left open
---------

* A Liberty arc holds one clock-to-output, the latest path. The earliest is
  15 to 25 ps shorter at SS and 8 to 14 ps at FF on most outputs, and 75 ps
  on ``u_fill``'s ``bank_wr_valid`` at FF. Hold on paths launched inside a
  partition reads 4 to 22 ps better on views than flat at FF (70 ps on
  ``bank_wr_valid``) and 12 to 135 ps better at SS. Flat timing stays the
  reference for their hold.
* The view's clock pin is a lumped capacitance. The top's leaf buffers read
  1.4 ps (``u_fill``) to 4.2 ps (banks) slower than against the extracted
  net, so a bank's outputs read about 4 ps worse on views and its inputs
  about 4 ps better.
* The top balances the partitions' clocks with the mean of each view's
  minimum and maximum clock tree path. ``u_fill``'s minimum is its SRAM
  branch, about 50 ps ahead of its registers, so the mean falls about 48 ps
  short. ``scripts/clock_balance.tcl`` on this layout puts ``u_fill``'s
  registers 53.3 ps after the top's at SS (513.7 against 460.4 ps), where
  sign-off's estimate had them 1.6 ps before. The new views give 173.0 ps for
  ``uoc_fill`` and 240.0 ps for ``uoc_bank``, against 167.2 and 234.6 ps.
* Not run: the flow with the new views (every partition's abstract stage and
  the whole top are rebuilt by it), ``signoff``, and any ``make`` target
  but the two flat checks above.
  Shift mode and the typical views were not compared, and no check holds the
  views to flat timing yet.
