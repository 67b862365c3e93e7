Run r02: first placement at 941.17 ps
=====================================

The r01 netlist went through floorplan, scan swap, macro and pin placement,
global placement with timing-driven repair, scan stitching and detailed
placement (``make place``, 8 threads). Stage times were 7:19 for synthesis,
7:16 for the floorplan, 19:14 for global placement and 5:58 for repair.

From build/rxtl/reports/asap7/rxtl/base/3_detailed_place.rpt (slow corner,
ideal clocks)::

   tns max -3258135.25
   wns max -740.66
   Startpoint: u_payload.cseq_q[2]$_SDFF_PP0_
   Endpoint: u_payload.u_ram_b0_s3.u_macro
   -1603.59 data arrival time
   -740.66 slack (VIOLATED)

12,896 endpoints miss setup, hold has no miss at this stage, and the design
area is 48,040 um2 at 54% utilization. runs/place.png shows the placed block
(macros blue, lanes red, receive path orange, header queues green, payload
store and east output cyan, repair buffers and other cells grey).

Cause
-----

The worst path starts at the class sequence counter of the payload store and
runs through the per-class slot selection and the 6:1 write-data select
straight into the macro's ``wd_in`` pins, 43 cells and 1.6 ns in one cycle.
The macro adds 50 ps of setup and its pins are all on one edge, so the last
net alone is 77 ps. This is an RTL fault: the write data and address of each
macro must leave a register next to the macro.

The floorplan check (scripts/check_floorplan.py) passed 23 of its 24 items on
this run. It failed utilization at the floorplan, 51.08% of a 251.32 x 352.08
um core against 53% plus or minus 1%, because the outline was sized from an
area that did not match the netlist's.

Fix that follows
----------------

* Register the payload macro inputs (write data, address, enables) next to the
  macros, and move the slot selection a cycle earlier.
* Cut the payload store and east output (r01), which shortens their nets.
* Size the outline from the netlist's cell area after the scan swap.

Not done here: no clock tree, so no insertion, skew or hold figures, and no
fast-corner timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - Target
   * - worst setup slack, core_clk, slow
     - -740.66 ps
     - -47 ps or better at placement
   * - total negative slack
     - -3,258 ns
     -
   * - failing setup endpoints
     - 12,896
     - 0
   * - utilization at the floorplan
     - 51.08%
     - 53%
