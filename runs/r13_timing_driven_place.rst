Run r13: timing-driven placement of commit 09eed86
==================================================

The RTL and flow of commit 09eed86 (RTL of r08 with the east output fault
fix of 54e838b, staggered header columns, M7 power straps) went through
``make cts`` on 8 threads from a clean work folder. This was the first full
placement with the M7 grid in the floorplan and timing-driven global
placement. Setup repair after the tree was bounded to the worst 5% of the
failing endpoints (``TNS_END_PERCENT = 5``, commit 5035720, set before the
stage began).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 13:49
   * - floorplan with the scan swap
     - 14:26
   * - global placement (timing-driven)
     - 54:51
   * - repair
     - 14:16
   * - detailed placement
     - 17:49

From 3_detailed_place.rpt (slow corner, ideal clocks)::

   worst slack max -542.28
   tns max -1342863.25
   Design area 49905 um^2 56% utilization.

The tree had 30,333 ``core_clock`` sinks, 2,536 leaf buffers and a depth of
8 to 9. Setup repair then found 9,141 failing endpoints and moved the worst
slack from -587.4 ps after the tree to -476.7 ps in its first 50 moves::

   [INFO RSZ-0094] Found 9141 endpoints with setup violations.
        0* | ... | -587.403 |  -233461.2 | -1660172.2 |   9141 | u_payload.macro_addr_q\[26\]$_DFF_P_/D
       50* | ... | -476.671 |  -217434.0 | -1636616.4 |   9141 | u_payload.macro_addr_q\[26\]$_DFF_P_/D

The run was stopped there. Its worst paths, from the payload store flags to
the macro address and into the east output state, are the ones that the
third timing attempt (commit eaf51a7) rebuilds, so the route of this netlist
would not serve the sign-off. The placement is 104 ps worse than r08. The
fault fix, which adds the TLP in issue to the room flag that the arbiter
reads, and the M7 grid are the differences. Which of them costs the time was
not checked.
