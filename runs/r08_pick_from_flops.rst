Run r08: order pick from flops (timing attempt 2)
=================================================

Commit 063cbc0 adds to r07 the header queue and arbiter rework: arrivals
are registered once in the arbiter, the head of each queue is a five-entry
ring whose pop moves only an index and a few head-field flops, the pick
reads a registered pass flag per class, and every header macro input leaves
a flop. ``make place`` ran on 6 threads beside another run. Synthesis took
9:03, the floorplan 11:04, global placement 43:45, repair 13:12 and detailed
placement 14:35.

Synthesis gave 203,848 cells (45,898 um2), 11,301 more than r07, most of
them the queues' new registers. The floorplan is 251.96 x 352.89 um at
53.0%; placement ends at 49,761 um2 and 56%.

From 3_detailed_place.rpt (slow corner, ideal clocks)::

   tns max -1588141.50
   wns max -437.87

Worst slack by unit pair (scripts/path_groups.tcl):

.. list-table::
   :header-rows: 1

   * - From, to
     - r07 (ps)
     - r08 (ps)
     - Endpoints in r08
   * - header queue NP, header queue P
     - -667
     - met
     -
   * - header queue NP, arbiter
     - -632
     - met
     -
   * - header queue P, own macro
     - -384
     - met
     -
   * - payload store, payload store
     - -394
     - -438
     - 112
   * - payload store, east output
     - -385
     - -436
     - 68
   * - receive front, payload store
     - -339
     - -430
     - 4,404
   * - core reset synchronizer, header queue P
     - 
     - -373
     - 70
   * - core reset synchronizer, arbiter
     - 
     - -343
     - 373
   * - east output, east output
     - -336
     - -342
     - 624
   * - arbiter, header queue NP
     - 
     - -266
     - 1,741

Cause and fix
-------------

The header queue paths that set the worst slack in r07 are gone, and the
worst slack gained 230 ps. What is left falls in three groups:

* The payload store's spill and pending flags into the macro address flops,
  the east output's pick, and the front's ``pay_rollback`` into the store's
  write-data flops, all at -430 to -438 ps. A restructure of the east
  output's pick and assignment met timing in a synthesis estimate without
  wires, but doubled the unit's cells, so it was not taken.
* The core reset synchronizer's output reaches more than 1,000 flops through
  one buffered net. The reset needs a registered fan-out tree per unit.
* The arbiter's registered pushes into the queues' write pointers.

Not done here: no clock tree or route on this netlist. A third attempt must
address the payload store and the east output without doubling their cells,
and the core reset fan-out.
