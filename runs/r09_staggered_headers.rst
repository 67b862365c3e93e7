Run r09: staggered header columns, first global route with little overflow
=========================================================================

The RTL of commit 063cbc0 went through the flow with the header macros in two
staggered columns, each macro in R0 with its pins facing open core (flow
files as in commit da0849a). The synthesized netlist was the CI run's, whose
synthesis settings are those of the full flow. To reach global routing early,
global placement was not timing-driven (``GPL_TIMING_DRIVEN=0``, routability
still on), setup repair after the tree was left out
(``RXTL_CTS_SETUP_REPAIR=0``) and so was repair after global routing
(``SKIP_INCREMENTAL_REPAIR=1``). The run used 7 threads.

Stage times were 11:47 for the floorplan (5:41 of it in the scan swap), 2:33
and 18:33 for the two global placements, 13:43 for repair, 13:50 for detailed
placement, 31:31 for the clock tree (8:26 of it in hold repair) and 1:43:00
for the failed global route.

The floorplan check passes on the placed database (25 of 25 items), and
fails as it must with the new ``--inject header-gap``, which moves NP bank 1
to 15 um from the pin edge of NP bank 0::

   FAIL header pin edges: no macro within 20.0 um west of a header pin edge;
        1 blocked ['u_hdrq_np.u_bank0.u_macro faces u_hdrq_np.u_bank1.u_macro at 15.00 um']
   check_floorplan: 22 passed, 3 failed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (face-to-face pairs)
     - r09 (staggered columns)
   * - cells after placement
     - 
     - 217,412 standard cells, 22,617 of them repair buffers
   * - standard-cell area after placement (um2)
     - 
     - 31,015 (58.0% with macros)
   * - WNS after placement (ps)
     - -789.14 (timing-driven)
     - -1,965.31 (not timing-driven)
   * - hold buffers in the tree stage
     - 12,420
     - 13,313
   * - global route overflow after 30 extra iterations
     - 8,790
     - 98

The overflow fell by two orders of magnitude, so the header columns no longer
block routing. The overflow went 629, 250, 163, 101, 77 and 70 over the
congestion reports of iterations 5 to 30, and the route stopped with
GRT-0116. The final report showed why it could not reach zero::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             2009850        687663           34.21%             0 /  3 / 19
   M6             1493536        312890           20.95%             0 /  1 /  1
   M7             1338707          3407            0.25%             0 /  2 / 69
   Total         10942953       3957156           36.16%             1 /  8 / 98

M7, the second vertical signal layer, carried 0.25% of its capacity and most
of the overflow. The power grid joined each M6 strap to the M8 strap above
it with a V6 and V7 stack every 78 nm along its whole length, so a vertical
M7 wire could not pass an M6 strap, which lies every 5.4 um. Each M7 signal
wire was thus confined to one 5.4 um band.

Fix
---

flow/pdn.tcl now adds M7 straps (0.288 um, 10.8 um pitch) and joins M6 to M7
and M7 to M8 only where they cross. Run r10 tests this on the r09 clock tree
database.

Not done here: the timing-driven placement was left out, so the slacks above
are not comparable with r07 and r08. No detailed route.
