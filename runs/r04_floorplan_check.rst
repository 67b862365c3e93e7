Run r04: outline from the netlist and the floorplan check on a bad input
========================================================================

Run r02 failed the utilization item of scripts/check_floorplan.py at 51.08%.
The outline is now sized by flow/outline.tcl from the synthesized cell area
plus the scan swap delta and the macro area, over 0.53, at a height of 1.4
times the width. The floorplan was rebuilt from the r01 netlist::

   check_floorplan: build/rxtl/results/asap7/rxtl/base/2_floorplan.odb
   utilization and outline
     ok   utilization: 52.99% of 246.83 x 345.60 um, target 53.0 +- 1.0
     ok   aspect: height/width 1.400, target 1.4

The check was then run with a fault planted in memory
(``--inject macro-orientation``, which turns one bank-0 payload macro from MY
to R0), on the same databases::

   check_floorplan: injected fault 'macro-orientation'
     FAIL macros fixed: 1 not fixed ['u_payload.u_ram_b0_s1.u_macro']
     FAIL orientation: bank 0 MY with pins east, bank 1 R0 with pins west; 1 wrong
     FAIL pin channels: face-to-face channels at least 14.0 um; 1 short ['1: -2.72 um']
     FAIL keep-outs: macros abut or stand 14.0 um apart; 1 slivers
   check_floorplan: 20 passed, 4 failed

It exited with status 1, as it must.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r04
   * - core (um)
     - 251.32 x 352.08
     - 246.83 x 345.60
   * - utilization at the floorplan
     - 51.08%
     - 52.99%

Not done here: the placement of the rebuilt floorplan was still running when
this record was written, so its timing is not given. The placed items of the
check above were read from the r02 placement.

The check also fails on the bad settings of tests/cases/check_floorplan_bad.mk
(20 um channels asked for, signals allowed up to M9), run on the stand-in
placement used while the flow scripts were written::

     FAIL pin channels: face-to-face channels at least 20.0 um; 7 short
     FAIL keep-outs: macros abut or stand 20.0 um apart; 7 slivers
     FAIL layer settings: MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M9
   check_floorplan: 21 passed, 3 failed

A rerun of placement on the real netlist with the new outline gave 56%
utilization after placement and a worst setup slack of -778 ps after detailed
placement (-766 ps at global placement), with the failing endpoints in the
payload store, the header queues, the SRAM pins, the east output and the
arbiter. One clock tree run, on the stand-in only, stopped in hold repair on
the buffer limit (RSZ-0060), so the tree stage does not work yet.
