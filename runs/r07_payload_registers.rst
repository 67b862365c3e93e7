Run r07: registered payload macro inputs (timing attempt 1)
===========================================================

Commit dbd46a7 registers every payload macro input next to the pins, cuts
the payload store's write queue to one slot per class and macro, and gives
the aligner its fifth result slot (r05 was on commit 28e30ed). ``make
place`` ran on 7 threads beside another run. Synthesis took 11:45, the
floorplan 11:56, global placement 28:13, repair 12:09 and detailed
placement 14:30.

Synthesis gave 192,547 cells (44,367 um2), of which 171,580 count against
the size limit of 150,000 (``signoff run --only size``, buffers and ties
aside). The floorplan is 247.37 x 346.41 um at 53.0%; placement ends at
48,132 um2 and 56%.

From 3_detailed_place.rpt (slow corner, ideal clocks)::

   tns max -2578741.75
   wns max -667.40

Worst slack by unit pair (scripts/path_groups.tcl), against r05:

.. list-table::
   :header-rows: 1

   * - From, to
     - r05 (ps)
     - r07 (ps)
     - Endpoints in r07
   * - payload store, payload store
     - -789
     - -394
     - 112
   * - payload store, east output
     - -590
     - -385
     - 68
   * - receive front, payload store
     - -550
     - -339
     - 4,287
   * - east output, east output
     - -436
     - -336
     - 638
   * - header queue NP, header queue P
     - -349
     - -667
     - 524
   * - header queue NP, arbiter
     - -372
     - -632
     - 369
   * - header queue NP, header queue Cpl
     - -414
     - -552
     - 524
   * - header queue P, own macro
     - -306
     - -384
     - 551
   * - receive front, arbiter
     - -214
     - -256
     - 552

Cause and fix
-------------

The payload macro paths gained 395 ps and no longer set the worst slack.
The worst paths are now the header queues' head buffers, which feed the
order pick, whose pop decision loads the hold registers of all three queues
in the same cycle, and the landing flag that steers each header macro's
address. These paths were not changed in this commit and moved with the
new placement. Commit 063cbc0 starts the pick from flops and registers every
header macro input (r08). The front's ``pay_rollback`` into the payload
store's write-data flops (4,287 endpoints, -339 ps) and the east output's
own assignment path remain.

Not done here: no clock tree or route on this netlist.
