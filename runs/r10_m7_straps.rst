Run r10: M7 power straps, global route without overflow
=======================================================

The clock tree database of r09 was given the power grid of commit 5fc5a62
(flow/pdn.tcl with M7 straps) and routed globally. A short OpenROAD session
removed the old grid (``pdngen -ripup``), read flow/pdn.tcl and ran
``pdngen`` on the placed database (26 s). The cells did not move. The flow's
global route stage then ran on 8 threads with the stock layer adjustment of
0.25 and without repair after routing (``SKIP_INCREMENTAL_REPAIR=1``). It
took 43:43.

This is a one-off on an existing database. A rebuild from commit 5fc5a62
builds the same grid in the floorplan, before placement, so its placement
and route differ in detail.

From 5_1_grt.log::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1766576        787427           44.57%             0 /  0 /  0
   M3             2450702       1361744           55.57%             0 /  0 /  0
   M4             1883582        531091           28.20%             0 /  0 /  0
   M5             2009850        613664           30.53%             0 /  0 /  0
   M6             1495353        282014           18.86%             0 /  0 /  0
   M7             1592313        140579            8.83%             0 /  0 /  0
   Total         11198376       3716519           33.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2594797 um

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - overflow after the extra iterations
     - 98 (GRT-0116)
     - 0 (150 at iteration 5, 14 at 10)
   * - M7 usage
     - 0.25%
     - 8.83%
   * - M7 capacity after derating
     - 1,338,707
     - 1,592,313
   * - global route wirelength (um)
     - 2,764,719
     - 2,594,797
   * - setup WNS, TNS at global route (flow, SS)
     - 
     - -2,352.44 ps, -7,731.5 ns
   * - hold WNS at global route (flow)
     - 
     - -47.47 ps

Setup is far from met, because the placement was not timing-driven and no
setup repair ran after placement. The route is therefore a test of
routability only. Detailed routing was not started: it needs about two hours
at this size, and the next full run should start from a timing-driven
placement with the new grid and the RTL of the third timing attempt.
Not checked: the new grid's IR drop and its via spacing against the deck.
