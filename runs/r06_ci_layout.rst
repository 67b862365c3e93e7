Run r06: continuous integration stops at global placement
=========================================================

The layout side of ``make ci`` ran the whole placement stage, timing-driven,
before ``signoff run --early``. On the r05 netlist with 4 threads beside
other runs it took 84 minutes (``make ci-layout``, real time 84m13s):
synthesis 14:36, floorplan 11:42, global placement 7:13 with wirelength
alone, repair 12:58, detailed placement 12:24, and the early sign-off run
18:28 of its own::

   PASS  exceptions   3 of 3 items passed, 1108 s
   PASS  constrained  19 of 19 items passed, 1108 s
   PASS  sdc          28 of 28 items passed, 1109 s

Repair and detailed placement decide nothing that the CI checks judge, and
half of each stage's time went into the stage's timing reports. The layout
side now stops after global placement (``make gplace`` with
flow/config_ci.mk, which also sets ``SKIP_REPORT_METRICS``), and the
floorplan check and the early run read 3_3_place_gp.odb. On the netlist of
commit dbd46a7, starting from its floorplan, with 3 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - global placement (3_1 to 3_3)
     - 6:09
     - scan stitched, 16 chains
   * - scripts/check_floorplan.py on 3_3_place_gp.odb
     - 1:12
     - 24 passed, 0 failed
   * - ``signoff run --early`` on 3_3_place_gp.odb
     - 15:29
     - lock, placement, exceptions, constrained and sdc pass

The early run's placement item judges taps by the rows, and 172,953 of the
173,000 cells already lay on a row after global placement.

With synthesis and the floorplan (about 10 and 12 minutes at this size, 5 of
them in flow/scan_swap.tcl), the layout side takes about 45 minutes, and the
functional side (reference tests, bench, coverage, mutants and the
gate-level self-tests) runs beside it. That is still more than twice the
20 minutes aimed at. The cell count (r07) and the early run's own 15 minutes
are what remain. A whole ``make ci`` on a clean clone was not timed in this
run.
