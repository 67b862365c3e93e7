Run r05: placement with the ICG netlist, first clock tree and global route
==========================================================================

The netlist of commit 28e30ed (clock gates mapped to ``ICGx1_ASAP7_75t_R``,
RTL otherwise as in r01) went through ``make place`` on 8 threads, and then
through the clock tree and global route stages of the flow with setup repair
left out (``RXTL_CTS_SETUP_REPAIR=0``, ``SKIP_INCREMENTAL_REPAIR=1``), so that
a first layout would exist early. Hold was repaired with
``-allow_setup_violations``. The clock tree stage used flow/pre_cts.tcl and
flow/post_cts.tcl for the first time: the SRAM clock pins are taken off the
tree before it is built and joined to the nearest register leaf net after
it, and clock wires are estimated on M5.

Stage times were 9:25 for synthesis, 12:01 for the floorplan (5:09 of it in
the scan swap), 52:52 for global placement, 10:22 for repair and 11:01 for
detailed placement. The clock tree stage took 13 minutes, 11 of them in hold
repair.

Placement
---------

From 3_detailed_place.rpt (slow corner, ideal clocks)::

   tns max -2793325.50
   wns max -789.14
   core_clk period_min = 1730.31 fmax = 577.93

Failing endpoints grouped by the units at their two ends
(scripts/path_groups.tcl, slow corner, placement parasitics; worst slack in
ps):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst
     - Worst path
   * - payload store, payload store
     - 1,184
     - -789
     - ``cseq_q`` to ``u_ram_b1_s3`` ``wd_in``
   * - payload store, east output
     - 60
     - -590
     - ``wseq_q`` to ``u_fab.state_q``
   * - receive front, payload store
     - 3,275
     - -550
     - ``pay_rollback`` to ``slot_data_q``
   * - header queue Cpl, arbiter
     - 129
     - -438
     - ``hold[0]`` to ``issue_quads``
   * - east output, east output
     - 999
     - -436
     - ``pos_seq_q`` to ``read_ptr_q``
   * - header queue NP, header queue Cpl
     - 523
     - -414
     - ``hold[0]`` to ``hold[3]``
   * - header queue NP, own macro
     - 551
     - -326
     - ``land`` to ``addr_in``
   * - receive front, arbiter
     - 552
     - -214
     - ``res_valid`` to ``run_end``

Clock tree
----------

The ``core_clock`` tree has 24,761 sinks, 2,120 leaf buffers, a depth of 8 to
9 and an average sink wire of 255 um. Each SRAM clock pin was joined to a
leaf net whose driver stands 1.6 to 12.4 um from the pin::

   [INFO FLW-0931] 14 SRAM clock pins taken off the tree
   [INFO FLW-0933] u_payload.u_ram_b1_s0.u_macro clock on clknet_leaf_2022_core_clock, driver 1.6 um away
   [INFO RSZ-0046] Found 10744 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12420 hold buffers.
   worst slack max -1006.31
   worst slack min -4.44

Most hold repairs were on scan hops (``SI`` pins) between neighbouring flops.
scripts/figures.py measured the tree database at SS and FF
(doc/handoff.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion
     - 707.6 ps
     - 496.9 ps
     - 350 ps
   * - ``core_clk`` skew
     - 191.3 ps
     - 165.9 ps
     - 80 ps
   * - ``rx_fclkN`` insertion
     - 258.2 to 261.8 ps
     - 143.2 to 149.9 ps
     - 120 ps
   * - skew across a lane's capture flops
     - 5.1 to 10.9 ps
     - 4.0 to 10.8 ps
     - 20 ps
   * - lane capture setup, hold (worst lane)
     - 351.3, 12.2 ps
     - 466.5, 34.5 ps
     - 0
   * - ``cr_ready`` arrival
     - 1,077.6 ps
     - 641.8 ps
     - 800 ps
   * - SLVT share of cells
     - 5.96%
     -
     - 25%

Cause and fix
-------------

The setup misses are in the RTL: every group above has logic between a far
register and a macro pin, or a decision that feeds back into three units in
one cycle. The payload store and east output were rebuilt next (commit
dbd46a7), and the header queues and arbiter follow. The tree is too deep for
the targets: 24,761 sinks behind one clock mux, spread over the whole core.
The lane trees, at about 260 ps, were not broken down by stage. ``cr_ready`` leaves a
register clocked 526 ps after the edge through five buffers, so it needs a
register by its pin.

Global route
------------

The global route ran all 30 extra iterations (2 hours 59 minutes) and
stopped with overflow, so detailed routing was not started::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1781781        634866           35.63%             3 /  0 / 1060
   M6             1434983        312037           21.74%             3 /  1 / 5831
   M7             1285228         21742            1.69%             1 /  8 / 1290
   Total         10429379       3983782           38.20%            10 / 21 / 8790
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is 38% over the block, but the 7,003 congested tiles of
congestion.rpt lie almost all in x 150 to 230 um and y 200 to 350 um, over
and between the six header macros. Each fakeram7_64x256 has its 256 write
and 256 read data pins on one 46.8 um edge, and the floorplan faces the two
macros of each class across a 14 um channel, so about a thousand pins meet
in each channel and their nets must climb over the macros on M5 to M7. The
header column needs its pin edges facing the logic on the west, or wider
channels, before the next route.

Not done here: setup repair after the tree, detailed routing and
everything after it.
