Run r01: first synthesis at full size
=====================================

The whole RTL (21 modules, ``LANE_FIFO_DEPTH`` = 5) was synthesized by the
flow (``make synth``, Yosys with read_slang, ASAP7 LVT, RVT and SLVT at the
slow corner, ``SYNTH_ARGS = -noabc``).

From build/rxtl/reports/asap7/rxtl/base/synth_stat.txt::

   197383 4.45E+04 cells
   Chip area for module '\rxtl': 44453.945520
     of which used for sequential elements: 7750.728000 (17.44%)

The macros take 20,572 um2 of that area, so the standard cells take about
23,900 um2. The plan estimated 52,000 cells and 9,100 um2, so the design is
about 3.8 times the planned cell count. The locked ``cells`` setting is
100,000, and the size check allows 150,000 logic cells, so this netlist would
fail it.

Per-unit counts from synthesis of each unit alone (Yosys generic cells,
``synth; stat``) show where the cells are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
   * - ``rxtl_payload_store`` with its wrappers
     - 28,510
   * - ``rxtl_fab_out``
     - 37,934
   * - ``rxtl_rx_front`` (aligner, decoders, ECRC)
     - 52,998
   * - ``rxtl_hdr_queue``, each of three
     - 8,583
   * - ``rxtl_order_arb`` (after the run-FIFO barriers)
     - 8,409
   * - ``rxtl_lane_fifo``, each of four, depth 5
     - 2,169
   * - ``rxtl_credit``, ``rxtl_ahb_regs``, ``rxtl_err_log``
     - 5,113

Lane FIFO depth
---------------

One lane FIFO maps to 1,323 ASAP7 cells at depth 5 and 1,507 at depth 6
(mapped alone at RVT, slow corner), so depth 6 adds 736 cells for four lanes.
Both choices are far above 50,000 cells, and depth 5 is the nearer, so the
depth stays at 5. Depth 5 meets the synchronizer round trip (doc/plan.rst,
Lane FIFO depth).

What follows
------------

The payload store and the east output (66,000 generic cells) and the
aligner's registered payload streams are the first places to cut. The
wide rotations of ``pay_data`` into per-class staging slots and the
per-position 4:1 select of the east assembly are the main cost. Not done in
this run: no size reduction was tried.
