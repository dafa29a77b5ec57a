Fill partition with the held fill's compare on registers
========================================================

Run 20261221-klamath_uoc-ports left 45 of its 47 setup misses on the fill
port's ``fill_ppage`` and ``fill_laddr`` bits, and the flat timing run of the
first GDS named the endpoint inside ``u_fill``:

.. code-block:: text

   func SS setup   fill_ppage[39] (input port) -> u_fill/u_path.f1_valid$_SDFFE_PN0P_    -142.7

In ``uoc_fill_path`` the kill of a fill held on the port compared the kill's
line and page with the port itself (``port_fill``), and the result steered
``f1_valid``, ``skid_valid``, ``port_killed`` and ``fill_ready``. So the
40-bit page compare sat between the top's fill pins and ``u_fill``'s F1 valid
bit, and ``u_fill``'s view gave those inputs setup arcs of 122 to 131 ps,
against 28 ps for ``fill_data``.

A fill counts as held when it was on the port at the last edge and was not
taken. The interface's valid/ready rule keeps its payload unchanged until it is
taken, so the page and line at the last edge are the ones on the port now.
The compare now reads a register of the port's page and line bits 11 to 6
(46 flops, loaded while ``fill_valid`` is 1), which starts the compare at a
register. This is an RTL change after the freeze, with the report above as its
reason (commit 4f118e6). The top-level bench passed 15 of 15 items through the
top with it (``signoff run signoff/uoc_fill.toml --only bench``).

``uoc_fill`` was rebuilt from synthesis:

.. code-block:: text

   outline: 85.536 x 44.280 um, cells 1182.7 um2 with 159.9 um2 of scan, macros 702.2 um2, utilization 54.0%
   post_cts: after repair, slow setup 0.1 ps (tns 0.0), hold 7.9 ps
   post_cts: after repair, fast setup 174.7 ps (tns 0.0), hold 5.7 ps
   [INFO DRT-0199]   Number of violations = 0.      (iteration 8)
   eco: before, slow setup 11.5 ps (tns 0.0), hold 4.2 ps
   eco: before, fast setup 176.3 ps (tns 0.0), hold 2.2 ps

The outline grew by 1.296 um in width for the new flops (84.240 um before),
which narrows the channel between ``u_fill`` and ``u_bank3`` to 2.7 um.

Sign-off
--------

``signoff run signoff/uoc_fill.toml -j 4 --record`` on the rebuilt partition:
SIGNOFF PASS, 27 checks passed, the rest not applicable (the first whole run
before it, without ``--record``, also passed, with the record check's 19
items).

.. code-block:: text

   setup_slack_func_SS_ns   0.011223
   hold_slack_func_FF_ns    0.002169
   ir_drop_pct              0.61
   mutants                  29 of 30 caught (2 others proved equivalent); control 20 of 20
   die                      85.536 x 44.82 um, core 85.536 x 44.28 um (3,787.5 um2)
   cell area                1,594.3 um2, utilization 61.0% with the SRAMs
