Run r34: layout of the lane reset and region step mends
=======================================================

r34 is a build from an empty build folder of the RTL of commit 2ffe5d1,
which mends two more receive path defects on top of r33's RTL:

* a lane reset that ends inside a beat could leave the lanes one word out
  of step, because the split state ended after three matched cycles while
  the other lanes' words of the dropped beat were still up to about 4.1
  core cycles away (rtl/rxtl_beat_merge.sv now waits for eight);
* a region boundary at an odd multiple of four quads cost line rate with P
  and Cpl TLPs in turn, so regions are now set in steps of eight quads,
  with a 40-quad minimum (rtl/rxtl_ahb_regs.sv).

The build folder of r33 was lost with its machine, so r34 starts from
synthesis. Its flow differs from r33's third ECO in two points:

* the repair after global routing aims 40 ps above zero setup slack, since
  r33 lost 41.5 ps and r31 29.6 ps of setup slack from global route to the
  routed and extracted block (commit a4e3e5f);
* the ECO's shift step reads a placement estimate for nets that the routed
  SPEF does not hold, and keeps a repair only if func setup gains no failing
  endpoint, raising its guard from 30 to 60 and 120 ps until one holds
  (commit 55f5b8a). On r33 the step's func check read the new hold buffers'
  nets with no wire and passed a repair that left -72.47 ps once routed.

Stages run on a clone of main, 12 threads to
the global route and 14 for the detailed route.

Synthesis and floorplan
-----------------------

Synthesis took 6:40 and the floorplan 5:34. The outline check of the
floorplan reads::

   outline: cells 24341.6 um2, scan swap 2342.3 um2, macros 20572.4 um2
   outline: fixed core 252.774 x 353.970 um at 52.82% utilization (target 53.0%)

so r34 keeps r33's die (92,114 um2).
