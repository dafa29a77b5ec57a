make signoff from a fresh clone
===============================

``make signoff`` rebuilds every level from its committed files into an empty
build folder and runs ``signoff`` at every level and the project's own checks
(``make check-own``). It was run in a fresh clone of the repository with
``build/`` a link to an empty folder, on 4 flow threads a level and
``SIGNOFF_JOBS=4``, as ``make -j2 signoff``, so that the two partitions are
built side by side.

First attempt, commit 7ef6a69
-----------------------------

Synthesis, floorplan, placement, clock tree and global routing of both
partitions ran. Both route stages then stopped:

.. code-block:: text

   read_db .../build/flow/uoc_fill/results/asap7/uoc_fill/base/5_2_route.odb
   [ERROR ORD-0007] .../uoc_fill/base/5_2_route.odb does not exist.
   Error: fillcell.tcl, 16 ORD-0007
   make[1]: *** [flow/flow.mk:53: route-uoc_fill] Error 1
   [ERROR ORD-0007] .../uoc_bank/base/5_2_route.odb does not exist.
   make[1]: *** [flow/flow.mk:53: route-uoc_bank] Error 1
   make: *** [Makefile:24: finish] Error 2

The route stage hands ORFS its targets ``do-5_2_route do-5_3_fillcell`` in
one make command. Under ``make -j2`` that make took the jobserver and started
the fill-cell step beside detailed routing, before the routed database
existed; detailed routing itself went on to write it (``uoc_bank``: 50
minutes). The build folder's runs had used a plain ``make``. The flow now runs
a stage's targets with ``-j1`` (commit 11b74fb), which leaves every stage's
inputs as they were, so no stage is redone for it.
