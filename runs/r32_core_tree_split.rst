Run r32: core_clk nets split among buffers side by side
=======================================================

r32 is a build from an empty build folder, at commit eb94bda for synthesis,
floorplan and placement, whose inputs are those of r30 and r31. Three tree
plans were then built side by side on that placement, each in a build folder
of its own, and taken to the global route, to settle the ``core_clk`` plan
before the next detailed route.

Synthesis, floorplan and placement
----------------------------------

Synthesis took 8:37, the floorplan 9:33 and placement 42:20, on 14 threads.
Placement ended at -242.23 ps at SS (TNS -164.9 ns), the figures of r30's
placement to the hundredth, so r31's routed figures on r30's placement
serve as the reference for the plans below.

Cause
-----

On the routed r31 block, the ``core_clk`` insertion (372.6 ps against 350)
and skew (86.7 ps against 80) were set by the wires above the leaves, not
by the cells (runs/r31_route_and_eco.rst). The pins load little beside the
wires: the kit's SS tables give 2.35 fF for the input of BUFx24 SLVT, 2.34
fF for BUFx16f SLVT, 1.20 fF for BUFx12 SLVT and 0.46 fF for a flop's
clock pin, while the platform's M6 and M7 layers carry 0.18 and 0.15 fF and
11.9 and 12.5 ohm per um. A quadrant net that joins 16 branch buffers over
a quarter of the core charges all of its wire through the shared part of
its tree, so that its far branch buffers wait on the whole net: 40.3 ps at
a near branch buffer and 92.1 ps at a far one on r31, and 217 ps of slew
at one of them at r31's global route.

Plans
-----

``RXTL_CORE_SPLITS`` (flow/core_tree.tcl, commit 6e7d3ad) splits each
group of a level among N buffers placed side by side at the group's centre,
each driving a part of the members (halved by place) on a net of its own.
The number of stages on each path stays the same; the level above then
drives N inputs at one spot.

.. list-table::
   :header-rows: 1

   * - Build
     - Plan (fanouts, splits)
     - Buffers above the leaves
     - Commit
   * - r32a
     - 28 20 16 4, none (r31's plan)
     - 64 branch, 4 quadrant, 1 root
     - 92e5c3c
   * - r32b
     - 28 20 16 16, quadrant and root nets in four
     - 64 branch, 16 quadrant, 4 root
     - 6cc07ba (trial)
   * - r32c
     - 28 20 32 16, branch nets in two, quadrant and root nets in four
     - 128 branch, 16 quadrant, 4 root
     - 9180622 (trial)

Each tree stage ran on 5 threads beside the other two and took 46 to 51
minutes.

Tree stage
----------

``core_clk`` at SS on each tree stage's database before its repairs
(4_1_cts.odb), read by scripts/tree_figures.tcl in two ways: with the
clock wires at the M7 layer RC, as the tree stage's own repair estimates
them (a set-RC file outside the repository), and on a global route made in
the session (``scripts/figures.py --global-route``, commit 92e5c3c).
Setup and hold are the tree stage's own figures after its Vt swap, setup
and hold repair and the ``shift`` mode hold step (4_2_shift_hold.log).

.. list-table::
   :header-rows: 1

   * - Figure
     - r32a
     - r32b
     - r32c
   * - insertion, skew (M7 RC)
     - 328.8, 46.0 ps
     - 306.2, 40.4 ps
     - 309.8, 47.6 ps
   * - insertion, skew (global route)
     - 438.2, 78.9 ps
     - 427.4, 91.3 ps
     - 414.6, 79.5 ps
   * - mean latency (global route)
     - 393.8 ps
     - 370.3 ps
     - 371.0 ps
   * - func setup at SS
     - -7.38 ps (3 endpoints)
     - -9.03 ps (10)
     - -12.40 ps (11)
   * - func hold at SS, FF
     - +15.98, +14.99 ps
     - +15.98, +14.99 ps
     - +15.98, +15.00 ps
   * - ``shift`` hold at FF
     - +0.72 ps
     - +15.00 ps
     - +15.00 ps
   * - hold buffers (func)
     - 7,467
     - 7,818
     - 8,421
   * - SLVT after the tree stage's Vt swap
     - 10.85%
     - 11.26%
     - 11.54%

r32a repeats r31's tree stage to the hundredth (328.8 ps and 46.0 ps at the
M7 estimate, -7.38 ps on 3 endpoints, func hold +15.98 ps at SS), and its estimate on a
global route (438.2 ps, 78.9 ps) is within 0.4 ps of the same estimate of
r31's plan, which r31 routed to 372.6 ps and 86.7 ps.

Stage by stage on the global route's parasitics (outside the repository:
the arrival at each buffer's output along the latest and the earliest
sink), the split gained at the levels it split and lost at the level
above, whose wire now ends at four inputs:

.. list-table::
   :header-rows: 1

   * - Stage, latest sink
     - r32a
     - r32b
     - r32c
   * - select, trunk buffer
     - 27.6, 26.8 ps
     - 27.6, 27.3 ps
     - 27.6, 26.9 ps
   * - trunk wire and root buffer
     - 92.2 ps
     - 110.4 ps
     - 110.8 ps
   * - root net and quadrant buffer
     - 110.6 ps
     - 100.9 ps
     - 101.1 ps
   * - quadrant net and branch buffer
     - 125.6 ps
     - 73.0 ps
     - 95.4 ps
   * - branch net and leaf buffer, leaf wire
     - 50.4, 4.8 ps
     - 84.6, 3.5 ps
     - 40.0, 12.7 ps
   * - branch buffer outputs, earliest to latest
     - 320.4 to 382.9 ps
     - 297.9 to 353.2 ps
     - 300.6 to 363.9 ps

In r32b the latest sink hangs on a leaf buffer that its branch net reaches
late (84.6 ps for that stage, against 36.7 ps on the earliest path), which
sets its skew; the branch nets in two (r32c) took that stage back to 40.0
ps. The trunk, a single wire of 171.5 um from the trunk buffer at the port
to the root, is now the longest unbuffered stage: with four root buffers at
its end it takes 18 ps more.

A fourth plan, r32d (r32c with a second trunk buffer halfway along the
trunk: repeater step 160 um, trial commit 08e696e), read 314.3 ps and 47.7
ps at the M7 estimate and 411.4 ps and 80.5 ps on a global route (r32c:
309.8, 47.6 and 414.6, 79.5): the trunk stage fell from 110.8 ps to 46.1
plus 61.2 ps, one stage more for 3 ps, so the trunk is not the cause and
r32d was not routed. Its ``shift`` mode hold step left one endpoint at
-8.57 ps at FF.

Global route
------------

Each build's route stage up to the global route (``make grt``, commit
91dcfc9) ran on 5 threads beside the others: pin access 27 minutes, then
the design repair at the 20% slew margin, the Vt swap, the capped setup
repair (400 iterations) and hold repair.

.. list-table::
   :header-rows: 1

   * - Figure at SS after repair
     - r32a
     - r32b
     - r32c
     - r31 (r32a's plan)
   * - setup WNS
     - -34.66 ps (218 endpoints)
     - -37.33 ps (111)
     - -43.08 ps (98)
     - -34.66 ps (218)
   * - setup TNS
     - -2.32 ns
     - -1.41 ns
     - -1.37 ns
     - -2.32 ns
   * - hold, hold buffers
     - -4.77 ps at FF on 3 endpoints, 2,303
     - +7.41 ps, 1,607
     - +12.32 ps, 1,295
     - -4.77 ps at FF on 3, 2,303
   * - overflow
     - 0
     - 0
     - 0
     - 0

The figures are those of each stage's report (5_global_route.rpt), after
the hold repair. r32a repeats r31's global route to the hundredth.

r32c's global route took 1:52 (repair of 317 slew misses at the margin,
547 buffers; setup repair 35 minutes), with M2 to M7 at 46%, 59%, 25%,
33%, 19% and 10% of their capacity.

r32c's worst setup path at the global route, into ``u_fab.read_ptr_q[13]``
(-43.08 ps), launches under the root buffer ``clkbuf_core_3_1`` and
captures under ``clkbuf_core_3_2``. The four root buffers stand side by
side, but their nets reach quadrants at different distances, because the
root is placed at the middle of the sinks and the sinks do not fill the
core evenly: 137.5 ps against 116.4 ps at the two root buffers' outputs,
210.9 against 172.7 ps at the quadrant buffers', 304.7 against 244.0 ps at
the leaf buffers': 60.6 ps of skew against the path, most of it from the
root and quadrant levels.

Choice
------

r32c goes on to the detailed route (commit 9180622, from 04:10 on 14
threads). r32a's plan routed to 372.6 ps (r31), and r32c reads 23.6 ps
less on the global route's parasitics and 19.0 ps less at the M7 estimate
(r32b gained 10.8 ps and 22.6 ps with 12.4 ps more skew on the global
route, r32d was within 4.5 ps of r32c both ways); its skew reads within 0.6 ps
of r32a's on the global route, and the ECO's skew step (flow/eco_skew.tcl)
aims at it on the extracted wires. Its setup WNS at the global route is
8.4 ps worse than r32a's with 98 failing endpoints against 218, which the ECO
takes on after the detailed route. Its hold at the global route passes
both corners, where r32a's and r31's did not.

The ECO's skew step (flow/eco_skew.tcl of commit 4300640) was tried on
r32c's global route database outside the flow, with both corners loaded
and the tree stage's placement estimate (clock wires at the M7 layer RC),
aiming at 35 ps so that it had work: it found 1,247 buffers in the tree
(1,246 with a parent) and 28,598 register clock pins in 58 s; its first
round swapped 7 buffers, put 2 of them back, and took the skew from 47.7 ps to 39.4
ps with the latest arrival at 309.4 ps (from 309.8), worst setup -29.49 to
-29.36 ps at SS and worst hold 12.19 to 11.07 ps at FF, in about three
minutes. It was stopped in its second round to leave memory to r32c's
detailed route.

r32c's detailed route: pin access and track assignment took 10 minutes,
and the first iteration left 83,221 violations in 50:33 (r31: 83,835),
peak 47.7 GB with about 19 GB of swap; its snapshot is
``drt_snapshots/drt_iter0.odb``. The route was cut off by the machine's
stop, and the build folder did not survive it, so r32c has no routed
block.

Not done in this record: the end of any detailed route of these plans, so the
routed ``core_clk`` figures of r32c are not yet known; r32b and r32d were
not timed beyond the figures above; the ``shift`` mode hold of r32d was
not repaired further.

Commit c99b417 puts r32c's plan on main with flow inputs equal to those of
the trial commit 9180622. The same commit makes a stage's name skip the
comment lines of flow/config.mk (a comment there changes no result), so
the stamps in r32c's build folder were given the names that main computes
for the same inputs (``synth`` to ``grt``, and ``route`` once it ends);
the files and settings the stages read are unchanged from the ones they
were built from.
