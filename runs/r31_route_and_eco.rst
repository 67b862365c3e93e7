Run r31: route of the port-buffered tree stage, and a timing ECO of Vt swaps
============================================================================

r31 is the tree stage of commit d00bec5 (port buffers at the tree stage) on
r30's synthesis, floorplan and placement, whose inputs are unchanged
(runs/r30_vt_swap.rst), and from commit b88072a its route stage. r30's
detailed route stopped with the machine in its second iteration (68,903
violations at 20% of iteration 1, after 84,275 in iteration 0), so r30 has
no routed block.

Slew margin after global routing
--------------------------------

r29 was repaired at its global route to no slew miss (``repair_design``,
no margin). Routed and extracted, 173 pins stood over the 320 ps limit at
SS, the worst at 381.6 ps, 19% over (sign-off's electrical check on r29's
final database). From commit b88072a the design repair after global
routing aims 20% under the limit (``SLEW_MARGIN`` set in flow/pre_grt.tcl,
``RXTL_GRT_SLEW_MARGIN`` to change it), for that stage alone.

Route stage
-----------

Global route (1:44 on 14 threads): the design repair found 323 slew misses
at the 20% margin and inserted 548 buffers in 306 nets (625 s); after the
Vt swap (8 rounds, 2,335 cells, SLVT 10.40% to 11.25%, 1,668 to 460 failing
endpoints) and the capped repair, setup stood at -34.66 ps at SS (218
endpoints, TNS -2.32 ns; r30 -37.33 ps) and hold at -4.77 ps at FF on 3
endpoints (2,303 hold buffers; RSZ-0064). No overflow. The worst hold path
runs from ``u_hdrq_cpl.stage[0][73]`` to ``u_hdrq_cpl.mem_wdata[0][73]``,
whose clock arrives 81.6 ps later at FF: the quadrant net
``clknet_core_2_3`` reached the branch buffer ``clkbuf_core_1_48`` with
72.3 ps of wire delay and 217 ps of slew (5_global_route.rpt).

Detailed route (2:46:38 on 14 threads, peak 48.9 GB with about 20 GB of
swap): 83,835, 13,032, 9,721, 376, 14 and 0 violations after iterations 0
to 5 (r29: 82,993, 13,455, 10,053, 332, then 4 to the end). Antenna check:
0 net and 0 pin violations. The route stage took 4:31.

The routed block (5_3_fillcell.odb, before the ECO), extracted by
scripts/figures.py, at SS (runs/r31_route.png shows its cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r31 routed
     - r29 routed
   * - ``core_clk`` insertion, skew
     - 350 ps, 80 ps
     - 372.6 ps, 86.7 ps
     - 362.9 ps, 56.3 ps
   * - ``rx_fclkN`` insertion
     - 120 ps
     - 108.9 to 112.9 ps
     - 127.4 to 132.4 ps
   * - capture skew
     - 20 ps
     - 11.5 to 14.0 ps
     - 13.5 to 21.4 ps
   * - lane capture setup, hold
     - 0 ps
     - +426.4 to +478.9 ps, +15.4 to +19.9 ps
     - +379.3 to +404.5 ps, +10.9 to +24.0 ps
   * - credit bus latest arrival, ``cr_ready``
     - 800 ps
     - 578.3 ps (``cr_nph``), ``cr_ready`` 455.7 ps
     - ``cr_ready`` 757.1 ps

At FF the same run read lane capture setup +494.5 to +510.0 ps and hold
+35.6 to +37.6 ps, and ``core_clk`` skew 87.8 ps (insertion 287.9 ps);
scripts/figures.py ended ``5 passed, 2 failed`` (the two ``core_clk``
sessions), SLVT at 11.17% of 208,752 cells.

The ECO's own extraction read setup -64.21 ps at SS and hold +15.43 ps
(SS) and -5.45 ps (FF) on the routed block. Its Vt swaps (ECO of commit
037a1e5; the ECO inputs are those of commit edc82fb): the setup swap, two
rounds, 242 cells, took the failing endpoints from 522 to 368 with the
worst unchanged at -64.23 ps (SLVT 11.17% to 11.25%); the hold swap found
11 cells on 1,074 paths under 15 ps and left the worst at -5.45 ps at FF.
5 pins stood over the slew limit (r29: 173), so the 20% margin at the
global route served. Setup and hold still failing, the ECO went on: setup
repair by sizing, Vt and pin swaps (300 iterations) took SS setup to -39.20
ps; design repair then cleared the 4 pins still over the slew limit with 3
buffers; hold repair inserted 619 buffers and reached +15.00 ps, its
margin. 1,082 cells were new, resized or moved and 2,359 nets changed, and
the ECO began a reroute of all 213,031 nets, which had not ended when this
record was written. Its router snapshots go to
``eco_snapshots/`` for ``make eco-resume``. Setup repair at the routed
stage cannot take back the 67.6 ps of clock skew on the worst path, so the
``core_clk`` tree comes before another ECO.

Why ``core_clk`` misses
~~~~~~~~~~~~~~~~~~~~~~~

Timing with the extracted SPEF at SS (``report_checks -format
full_clock_expanded``), launch (late) edge to the flops of one leaf under
the quadrant buffer ``clkbuf_core_2_3``, each stage's delay with the wire
that leads to it::

   core_clk (in)                        2.4 ps
   select _342753_ (AO21x2 SLVT)       24.3
   clkbuf_core_trunk0 (BUFx24 SLVT)    25.9
   clkbuf_core_3_0, root (4 loads)     70.3
   clkbuf_core_2_3, quadrant (16)      78.3
   clkbuf_core_1_58, branch (17)       90.2
   clkbuf_core_0_986, leaf (28)        45.3 + 1.4   338.1 ps

On the early edge, two branch buffers on the same quadrant net read 40.3
ps (``clkbuf_core_1_51``) and 92.1 ps (``clkbuf_core_1_49``): the wire of a
quadrant net to its far branch buffers, not any cell, sets both the
insertion and the skew. Each quadrant buffer drives 16 branch buffers over
a quarter of the core with one net (fanouts 28, 20, 16 and 4 from the
leaves up), and the hand-built tree adds repeaters only on hops longer
than 200 um. At the tree stage the clock wire estimate (M7 layer RC, no
detour) read 328.8 ps and 46.0 ps, 43.8 ps and 40.7 ps under the routed
figures. The routed wires of the 70 ``core_clk`` nets above the leaves
lie on M6 (4,708 um) and M7 (4,980 um), with 680 um on M2 to M5 (at most 114 um on
one net; ``report_wire_length -detailed_route``), and the platform gives M6
about the resistance of M7, so layer assignment does not explain the gap
to the estimate; wire length and extracted coupling were not separated.

The same imbalance costs setup. The worst setup path on the routed block
(-64.2 ps at SS), ``u_arb.free_hdr_valid`` to ``u_arb.issue_quads[4]``,
launches from a flop whose clock passes the far branch buffer
``clkbuf_core_1_56`` of ``clkbuf_core_2_3`` (91.5 ps at that stage, 336.7
ps at the flop) and captures at a flop under ``clkbuf_core_2_1`` and a near
branch buffer (51.7 ps, 269.1 ps at the flop): 67.6 ps of skew against the
path. Its data path crosses 907 ps of arbiter logic through 10 buffers that
placement and repair put on long wires. Of the 522 failing endpoints,
``u_arb.issue_hdr`` holds 128, ``u_arb.g_order`` 88, ``u_hdrq_p.ring`` 60,
``u_arb.hash_count`` 55, the other header rings 47, and the east output,
payload store and aligner the rest.

A tree of five levels with fanout 4 above the branches (``28 20 4 4 4``)
would shorten each of those nets. Built on the same placement without
repair (outside the flow, ``RXTL_CORE_FANOUTS`` and ``RXTL_CORE_MASTERS``
on the command line), it read 332.4 ps and 39.7 ps at the tree stage's
estimate (r31's plan: 328.8 ps and 46.0 ps), an estimate that missed r31's
routed figures by 43.8 ps and 40.7 ps. Both trees were then timed on the
parasitics of a global route of their own (scripts/tree_figures.tcl with a
set-RC script that runs the platform's global route settings and
``global_route``, and takes every estimate from it; outside the
repository): r31's plan read 437.8 ps and 78.5 ps (routed: 372.6 ps and
86.7 ps), the fanout-4 plan 454.5 ps and 86.8 ps. The extra level costs
more than the shorter nets gain, so that plan is not taken. The global
route's estimate reads insertion 65 ps high but skew within 8.2 ps of the
routed block, so it is the better judge of skew. Balancing the wire of
each quadrant net to its branch buffers (repeaters or equal lengths) is
left for the next attempt.

Timing ECO by Vt swaps
----------------------

A full reroute of this block takes about as long as its route stage, so an
ECO that must reroute costs a session. Commit 9e0583c reorders flow/eco.tcl
so that what moves no pin comes first and decides whether anything else
runs:

1. Port buffers (flow/port_buffers.tcl), as before.
2. Extraction, then the setup Vt swap of flow/vt_swap.tcl (two rounds).
3. A hold Vt swap (flow/eco_vt.tcl): on each path under the flow's hold
   margin (15 ps), the combinational cell with the largest worst setup
   slack, if that is at least 30 ps (``RXTL_ECO_HOLD_VT_GUARD``), goes to
   the next slower Vt (SLVT to LVT, LVT to RVT); if no such cell, the
   launching register. Up to six rounds; a round that takes setup below
   zero or lowers the worst hold slack is undone, and the rounds stop when
   the worst hold slack no longer changes.
4. If setup and hold pass at both corners, no pin is over the slew or
   capacitance limit and no port buffer was added, the block is written
   with its wires as they are. Otherwise, as before, capped setup repair
   (sizing, Vt and pin swaps), then design repair (new) if slew or
   capacitance still fail, hold repair, legalization and a reroute of every
   net.

Both Vt swaps now run before ``global_route -start_incremental``. On the
kit's small example (gcd with a 260 ps clock, routed; outside the
repository), 40 swaps by ``replace_cell`` with the global route loaded but
not incremental kept every wire (``design_is_routed`` 1), and 40 more made
between ``-start_incremental`` and ``-end_incremental`` lost their nets'
wires at the end (111 nets unrouted). The ECO of commit 06eb793 made its
Vt swaps inside the incremental route, so its Vt swaps alone would have
needed a reroute.

A first version of the hold swap read setup slack while walking the paths
that ``find_timing_paths`` had returned; the update that the slack query
started left those path ends stale and OpenSTA aborted (a vertex table
index out of range). The paths' cells are now read first.

Tests on the kit's small example, routed, with the clock set to 700 ps and
a hold uncertainty added to its SDC to make hold misses (func SDC of the
example, both corners):

.. list-table::
   :header-rows: 1

   * - Case
     - Before (setup, hold, slow/fast)
     - ECO
     - After
   * - hold uncertainty 30 ps
     - +49.26/+306.88, -9.93/+1.28
     - hold swap 4 rounds, 105 cells, hold left at -5.13 ps, so repair:
       hold buffers, legalization, reroute of every net
     - +49.51/+307.21, +15.37/+14.88, routed
   * - hold uncertainty 22 ps
     - +49.26/+306.88, -1.93/+9.28
     - hold swap 3 rounds kept (50 cells), the fourth undone (3.95 to
       2.75 ps); no repair, 0 nets rerouted
     - +49.43/+307.00, +3.95/+13.07, routed
   * - the same, launching registers only where their own inputs have
       10 ps over the target (commit of this record)
     - +49.26/+306.88, -1.93/+9.28
     - hold swap 3 rounds, 45 cells; no repair, 0 nets rerouted
     - +49.35/+306.94, +10.20/+13.49, routed
   * - 260 ps clock (setup misses)
     - -390.73/-133.12, +20.07/+31.28
     - no swap possible (74% SLVT already), repair and reroute of every net
     - -391.10/-133.39, +19.64/+31.46, routed

On the first case, before the undo rule, the fifth and sixth rounds took
setup from +49.56 to -4.02 ps.

On r29's routed and extracted block (outside the flow, stopped after the
swaps with ``RXTL_ECO_STOP=vt``): setup -105.40 ps to -81.73 ps at SS after
two setup rounds (6,609 cells, SLVT 5.02% to 7.57%, 424 endpoints still
failing); hold at FF +4.81 ps with 960 paths under 15 ps, of which the hold
swap found 2 cells to swap and then stopped, hold unchanged. The paths
under the margin carry the hold buffers of earlier repair, all RVT (r29's
final netlist: 8,209 HB4xp67 and 1,526 BUFx2, all ``_R``), which have no
slower Vt, and scan flops were refused as launching registers because
DONT_USE_CELLS bars ``SDF*``. The launching register is now taken
whatever DONT_USE_CELLS says, since its footprint and pins stay. Run again
so: the first round took 844 cells (most of them launching registers) to
RVT and lowered the worst hold slack at FF from +4.81 to +3.36 ps, and was
undone. A slower register needs more hold time at its own inputs, so a
launching register is now taken only where the hold slack at its data
inputs is at least 10 ps over the target. Run a third time so, the hold swap
found 2 cells on the 960 paths and left hold unchanged: on this block the
paths under the margin start at registers whose own inputs are under it
too, or end in cells that have no slower Vt. The hold swap is kept for
the few paths it can mend without a reroute; the rest is for hold repair.
167 pins stood over the slew limit at SS after the swaps (r29 has no slew
margin at its global route).

Resuming the ECO's reroute
--------------------------

Since the ECO's reroute, when repair needs one, is a full detailed route,
the ECO now has the router save the database after each iteration in
``eco_snapshots/`` (as the route stage does), and ``make eco-resume``
continues from one of them (flow/eco_resume.tcl, with the shared steps in
flow/eco_common.tcl). On the kit's small example (hold uncertainty 30 ps),
the ECO's reroute went 41, 11, 2, 0 violations and ended at +48.35 ps setup
and +15.75/+14.89 ps hold; resumed from its second snapshot (11
violations), the router went 17, 17, 17, 0 and the result read +48.89 ps and
+15.67/+15.02 ps.

With the Vt swaps outside the incremental global route, rerouting only the
changed nets still broke others on the kit's small example: with a halo of
0 um, 171 of its nets were rerouted and the router stopped on
``checkConnectivity break`` for 6 to 9 nets none of which it had been given
(their pins unchanged, their wires kept), with or without the full global
route after the incremental one. With a halo of 1 um (408 of its nets) it
routed clean, which on a design that small says little. The default stays a
reroute of every net.
