Release 1.2: the AHB-Lite crossing fix
======================================

The slave's crossing copies (address, write flag, write data) load only as
the request rises (commit 9644300). The top was built again on partitions
rebuilt from an empty build folder, and every level was signed off. What is
below was run or read; where a result is missing it says so.

The fault and the check
-----------------------

A one-cycle ``ahb_hresetn`` that cuts short a read whose request is still on
its way to the ``clk`` side let the late serve take the next transfer's
address, since the slave loaded the crossing's address at every address
phase and its write data in the data phase while the request was low. The
new check, ``make check-ahb-crossing``, simulates ``uoc_ahb_slave`` and
``uoc_csr`` (with the kit's clock-gate models) with the request route 0 to
1,200 ps late over 25 ``clk`` phases. On the slave of release 1.1:

.. code-block:: text

   ahb crossing: delay 1200 phase 600: 2 CTRL writes, the first with 110
   ahb crossing: delay 1200 phase 600: 1 flush and 1 clear pulses, ENABLE 0 for 14 cycles
   ahb crossing: delay 300 phase 650: serve edge 25 ps after address or write data changed
   ahb crossing: 125 of 125 cases finished, 66 failed
   CROSSING FAIL

By request delay: 0 failing cases at 0 ps, 3 at 300, 15 at 600, 23 at 900
and 25 at 1,200 ps. With the fix all 125 pass. The check still passes with
the settle window or the ``clk`` side's armed rule removed, so neither of
those defences is shown by it.

Sign-off's function checks on the top with the new RTL (``--only
lock,design,bench,coverage,mutants``) passed: bench 16 of 16, coverage 3 of
3, mutants 2 of 2, with the survivors of release 1.1.

The partitions
--------------

A fresh clone at commit 0b65fc4 with ``build/`` a link to an empty folder
ran ``make -j2 finish-uoc_bank finish-uoc_fill`` (15:35 to 17:51 UTC) and
``signoff run`` of each partition. Their flow inputs are those of release 1.1
and every figure came out equal:

.. code-block:: text

   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   uoc_fill figures: cell_area_um2=1583.1 power_mw=9.7369 setup_slack_ns=0.006662 hold_slack_ns=0.003654

After the clone was brought to the head, ``make`` found every partition
stage up to date.

The first top
-------------

The top at commit 9644300 (17:53 to 18:57) routed to 0 markers, and its
sign-off failed three checks:

.. code-block:: text

   FAIL  structure    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (band_repeater_159)
                      fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": fill_ready
   FAIL  equiv        fail outputs: 1 of 573 outputs differ from the synthesised netlist: fill_ready
   FAIL  rtl          fail outputs: 1 of 573 outputs differ from the RTL: fill_ready

The new placement put ``fill_ready``'s port beyond a repeater island from its
driver, so ``buffer_band_crossings`` moved the port to the repeater's new net
while the driver's net kept the name ``fill_ready``. The netlist then held a
wire of that name beside the port (``assign fill_ready =
band_repeater_159_net;`` with the repeater's input on ``fill_ready``).
Commit d99fb04 renames the driver's net and gives the port's name to the
repeater's net. The same commit changes the ECO's balance to undo, one at a
time, the chosen clock-buffer swap whose undo best restores setup and hold,
where it had undone them from the last. That sign-off run was stopped during
``drc``; its ``--record`` had already rewritten ``runs/signoff.csv`` in the
clone, which was restored.

The release top
---------------

The top from its placement at commit d99fb04 (19:38 to 20:36): the same tree
(setup -31.0 ps at SS and hold -32.4 ps at FF on the budget views, 2,785 hold
buffers), router at 0 markers, and the ECO on the partitions' own views:

.. code-block:: text

   eco: u_bank0 registers +25.5 ps from their aim at SS
   eco: u_bank2 registers +35.1 ps from their aim at SS
   eco: u_fill registers +32.3 ps from their aim at SS
   eco: delaybuf_4_clk keeps its flavor, since the balance's swaps cost setup or hold
   eco: delaybuf_5_clk keeps its flavor, since the balance's swaps cost setup or hold
   eco: clkbuf_1_0_0_clk keeps its flavor, since the balance's swaps cost setup or hold
   eco: 2 clock buffers change flavor for the balance, largest offset 15.6 ps: u_bank0 +5.9, u_bank1 +5.0, u_bank2 +15.6, u_bank3 +13.7, u_fill +12.7
   eco: after 2 hold swaps, fast setup 215.7 ps (tns 0.0), hold 5.4 ps

Hold at FF stood at 2.1 ps before the ECO (the lookup inputs into
``u_lookup`` and a scan input of ``u_return1``), so each of the three swaps
that the balance wanted made it negative, in either undo order. ``make
handoff`` and ``make views`` gave the views of commit f797ef1.

The top's sign-off with ``--record`` (commit d99fb04, views of f797ef1):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1253 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail uoc_fill: build/signoff/uoc_fill/report.json says PASS, but changed since: rtl/uoc_ahb_slave.sv
   figures: synth_cells=5447 cell_area_um2=2099.9 power_mw=148.87 setup_slack_ns=0.039888 hold_slack_ns=0.010774
   SIGNOFF FAIL klamath_uoc (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

``u_fill``'s sign-off had run in the clone before it was brought to the
head, and its design hash covers every RTL file, so ``levels`` takes it as
stale. ``u_fill``'s sign-off was run again at commit 8d82974, and then each
level with ``--release`` (the top's against the record just written):

.. code-block:: text

   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS klamath_uoc: 31 passed; not applicable: frozen, antenna, faults   (--release)
   SIGNOFF PASS uoc_fill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS uoc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

Against release 1.1 the top has 176 more cells at synthesis
(5,447 against 5,271; the address-phase registers and their load enables),
setup +39.9 ps against +25.9, hold +10.8 ps against +15.4, 2,099.9 um2
against 2,130.1 and 148.87 mW against 148.82.

``make check-own`` on the release layouts:

.. code-block:: text

   XPROP PASS
   CROSSING PASS
   SCAN PASS (every level)
   FLAT func  SS setup WNS     22.5 TNS        0.0  hold WNS     19.9 TNS        0.0  (ps), 0 drivers unannotated
   FLAT func  FF setup WNS    231.0 TNS        0.0  hold WNS     10.6 TNS        0.0  (ps), 0 drivers unannotated
   FLAT shift FF setup WNS    934.4 TNS        0.0  hold WNS     10.6 TNS        0.0  (ps), 0 drivers unannotated
   check_floorplan: klamath_uoc, 38 passed, 0 failed
   VT PASS (every level)
   CLOCK func SS u_bank2 registers +11.3 ps after the top's, aim +0.0, off by +11.3
   CLOCK func SS u_fill registers +70.8 ps after the top's, aim +60.0, off by +10.8
   CLOCK FAIL

The clock balance fails by 1.3 ps (``u_bank2``) and 0.8 ps (``u_fill``)
against its 10 ps; every other check passed. There was no time in this run
for a second attempt, which would have to raise hold at FF on the lookup
inputs before the balance. The item stands in ``signoff/pending``.
