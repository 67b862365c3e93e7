Run r20: payload store change, placed
=====================================

The payload store of commit f6b831b is the first RTL change after the freeze.
Its reason is the r14 placement, where the store and the paths into it held
2,707 of the 3,912 failing endpoints (runs/r14_third_timing_attempt.rst). In
r14 the worst paths started at the region end registers (``cend_q``), ran
through 10 to 13 levels of landing and collision logic, and then broadcast a
select to the slot, spill and macro data flops across 100 to 150 um. The
rollback from the aligner selected a rotation of the quads through a net of
about 1,000 loads.

The change keeps each region's distance to its end in saturated registers,
registers the next cycle's landing for both pointer sets, so that the
rollback only picks between two results, reduces the quad 0 and 4 collision
test to a compare of the distance, and loads the slots one-hot. Behaviour at
the store's ports is unchanged: a lockstep run of the old and new store
matched every output on 8 tests and 3 seeds, the top bench passes 21 of 21
runs and the payload unit bench 24 of 24. Synthesized alone, the store's
worst slack went from 336.4 to 367.8 ps and its cells from 45,417 to 40,317.

r20 ran ``make place`` on 6 threads with the flow of commit f6b831b (the
names-keeping synthesis of r18 and r19). From 3_detailed_place.rpt::

   tns max -197337.33
   worst slack max -203.67

Failing endpoints by unit pair (scripts/path_groups.tcl), against r19 on the
same flow:

.. list-table::
   :header-rows: 1

   * - Units
     - r19 endpoints
     - r19 worst (ps)
     - r20 endpoints
     - r20 worst (ps)
   * - u_payload -> u_payload
     - 847
     - -215.5
     - 96
     - -89.5
   * - u_front -> u_payload
     - 2,234
     - -179.2
     - 1,162
     - -116.4
   * - u_fab -> u_payload
     - 68
     - -170.1
     - 154
     - -130.2
   * - u_fab -> u_fab
     - 746
     - -148.6
     - 1,038
     - -202.8
   * - u_hdrq_p -> u_hdrq_p
     - 315
     - -222.4
     - 74
     - -113.2
   * - u_rsync_core -> u_arb
     - 
     - 
     - 497
     - -203.7
   * - u_rsync_core -> u_hdrq_cpl, _np, _p
     - 
     - 
     - 108
     - -199.8
   * - all
     - 4,853
     - -222.36
     - 3,196
     - -203.67

The store's own paths fell from -215.5 to -89.5 ps and TNS by 43%. The worst
paths now start at the core reset copy that serves the arbiter and the header
queues (``u_rsync_core.g_copies.g_copy[9].copy``), and in the east output
(``u_fab.head_q`` to ``fab_data``). Before placement, the memory mapping of
the names-keeping synthesis left every unit pair 40 to 60 ps slower than the
r14 synthesis. Commit ac786a5 maps the register arrays through the full
memory pass instead, which brings the netlist's worst slack before placement
from 157.6 to 200.5 ps (r14 synthesis: 210.1) with the rtl check at 7 of 7,
and r21 places it.
