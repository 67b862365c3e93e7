Run r33: first layout of the mended receive path
================================================

r33 is a build from an empty build folder of the RTL of commit 8f815f5,
which mends seven receive path defects (ECRC order, region minimum, first
AHB access after ``hresetn``, payload bound, whole-beat drop through a
restart, limit fetch toggle across ``hresetn``, IDO on I/O and
configuration requests), with the flow of main since commit c99b417 and
the outline of commit 3f5c12b.

Outline
-------

The floorplan of commit 8f815f5 stopped on the outline check::

   outline: cells 24920.0 um2, scan swap 2355.8 um2, macros 20572.4 um2
   outline: fixed core 251.262 x 351.810 um at 54.13% utilization (target 53.0%)
   Error: floorplan.tcl, 5 outline: utilization 54.13% is more than 1.0 points off 53.0%

The die was fixed at the RTL freeze for 23,914.9 um2 of cells. Commit
3f5c12b sizes it for this netlist at 53.5%, so that the netlist can still
grow by half a point within the tolerance: core 252.774 x 353.970 um, die
257.094 x 358.290 um = 92,114 um2 (limit 93,000), 53.48%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - synthesis
     - 12
     - 8:11
     - 177,522 cells counted by the size check (``signoff run --only
       size``), 32,315 flops, chip area 46,634.4 um2
   * - floorplan
     - 12
     - 6:50
     - 53.48%
   * - placement
     - 12
     - 46:00
     - -174.26 ps at SS, TNS -72.7 ns (r32, old RTL and die: -242.23 ps,
       -164.9 ns); worst path ``u_arb.free_hdr_valid`` to
       ``u_arb.issue_hdr[99]``
   * - tree stage
     - 12
     - 29:11
     - Vt swap 3,642 to 59 failing endpoints (worst -74.76 ps, SLVT 8.57%
       to 12.16%), then repair: func setup -3.64 ps at SS (5 endpoints),
       hold +16.01 ps (SS) and +15.00 ps (FF); ``shift`` hold at FF
       -35.40 ps on 6 endpoints after its repair (600 cells)

On the synthesized netlist the four-state reset simulation passed
(``four_state: PASS, 11 outputs checked over 400 core cycles, cr_ready high
from 43.294 ns``), which covers the new reset of the limit fetch toggle.

The ``shift`` misses left by the tree stage are paths from ``hclk``
registers into the error log's ``core_clk`` registers, which the ``shift``
mode times with one clock through both trees (the worst,
``u_regs.reg_addr[3]`` to ``u_err_log.reg_rdata[4]``, launches at 105.0 ps
and captures at 263.2 ps). Repair stalled at -48.6 ps on
``u_err_log.u_sync_commit.stage1`` for 300 iterations before reaching
-35.40 ps (RSZ-0064), so these six are left to the ``make shift-hold``
step on the routed block.

Clock figures of the tree stage's database (4_cts.odb, before the route
stage's repairs), read by ``scripts/figures.py --global-route --only tree
lane --corners SS`` on a global route made in the session, the estimate
that read 414.6 ps and 79.5 ps for r32c's tree on the old die:

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 (global route estimate, SS)
     - Limit
   * - ``core_clk`` insertion, skew (28,644 sinks)
     - 428.0 ps, 98.6 ps
     - 350 ps, 80 ps
   * - ``rx_fclk0`` to ``rx_fclk3`` insertion
     - 117.3, 121.5, 123.8, 130.0 ps
     - 120 ps
   * - capture skew
     - 10.2, 16.6, 18.4, 15.3 ps
     - 20 ps
   * - lane capture hold
     - +5.5, +4.7, -5.2, -1.1 ps
     - 0 ps

On r31, the same kind of estimate of the lanes' tree stage was above what
the routed block read (108.9 to 112.9 ps insertion and +15.4 ps or more of
hold after routing), so these lane figures are not taken as misses yet.

.. image:: r33_tree.png
   :width: 320

The picture shows the cells of the tree stage's database (4_cts.odb), drawn
by scripts/layout_boxes.tcl and scripts/layout_picture.py: macros blue,
lanes red, receive path orange, header queues green, payload store and east
output cyan, clock tree and other cells grey.

The global route (route stage of commit 3f5c12b, 12 threads) needed 15 of
its 30 extra iterations and then left no overflow (M2 47.2%, M3 59.8%, M4
25.2%, M5 33.2%, M6 20.3%, M7 11.3% of the derated resources), 2,732,043 um
of wire on 211,762 nets, in 13:14 after 3:53 of pin access. The stage's
repairs then ran on its parasitics: design repair at the 20% slew margin
(404 slew misses, 726 buffers on 392 nets, 11:20), the Vt swap (1,020 to
164 failing endpoints, worst -91.40 to -88.96 ps, 1,931 cells, SLVT
12.19%), setup repair (400 iterations, -14.01 ps on 6 endpoints) and hold
repair (1,509 hold buffers), 29:49 for the two. The stage took 1:15:57 in
all and ended at:

.. list-table::
   :header-rows: 1

   * - Figure
     - r33
     - r32c (old RTL and die)
   * - setup at SS
     - -14.21 ps, TNS -0.02 ns
     - -43.08 ps (98 endpoints), TNS -1.37 ns
   * - hold
     - +9.44 ps worst (``u_hdrq_cpl.stage[3][96]`` scan input)
     - clean
   * - overflow
     - 0
     - 0

The worst setup path runs from ``u_front.u_aligner.pay_rollback[1]`` to
``u_payload.macro_wdata_q[785]``, with the launch flop reached at 326.3 ps
through root buffer ``clkbuf_core_3_0`` and the capture flop at 273.3 ps
(relative to its edge) through ``clkbuf_core_3_1``.

The detailed route (``make route``, 14 threads) started at 16:13. Its
first iteration left 83,827 violations in 34:44 (r32c: 83,221 in 50:33),
peak 47.7 GB with about 19 GB of swap, snapshot
``drt_snapshots/drt_iter0.odb``. It converged to no violation in 1:57:37
(83,827, 13,162, 9,902, 313, 28, 1, 1 and 0 after iterations 0 to 7; r31:
83,835, 13,032, 9,721, 376, 14 and 0) with a clean antenna check, and the
route stage ended at 18:17 (2:04:23 in all).

Routed block
------------

Figures of the route stage's database (5_route.odb, before the ECO), with
the wires extracted once by OpenRCX and read at each corner. The clock,
lane and credit figures are ``scripts/figures.py`` on that database. Setup
and hold were read by a session outside the repository that loads the
database the same way (scripts/figures_load.tcl) and runs ``report_wns``,
``report_worst_slack`` and the endpoint violation count in the ``func``
mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion, skew
     - 344.7 ps, 71.2 ps
     - 265.1 ps, 56.8 ps
     - 350 ps, 80 ps
   * - ``rx_fclk0`` to ``rx_fclk3`` insertion
     - 117.4, 111.7, 116.1, 120.2 ps
     - 81.0, 75.2, 78.9, 83.4 ps
     - 120 ps
   * - capture skew
     - 18.4, 14.8, 15.5, 16.2 ps
     - 19.3, 15.5, 16.1, 17.9 ps
     - 20 ps
   * - lane capture setup, hold
     - +419.3 ps or more, +10.8 ps or more
     - +491.7 ps or more, +30.0 ps or more
     - 0 ps
   * - credit buses, latest arrival and skew
     - 524.9 ps, 152.1 ps at most (``cr_ready`` 464.9 ps)
     -
     - 800 ps
   * - ``func`` setup
     - -55.76 ps, 271 endpoints, TNS -3.50 ns
     - +228.05 ps
     - 0 ps
   * - ``func`` hold
     - +10.78 ps
     - -3.07 ps on 3 endpoints
     - 0 ps

``core_clk`` meets its limits for the first time (r31's plan on the old
die: 372.6 ps and 86.7 ps). The lane trees meet theirs but for
``rx_fclk3`` at 120.2 ps, 0.2 ps over. The worst setup path runs from
``u_front.u_aligner.pay_count[8]`` to ``u_payload.macro_wdata_q[432]``: its
data cross the die from the aligner to the payload macros (126.9 ps and
128.3 ps in its last two stages), and its launch flop is reached 50.2 ps
later than its capture flop (root buffers ``clkbuf_core_3_0`` and
``clkbuf_core_3_1``). The FF hold misses end at
``u_hdrq_np.ring[1][39]`` and its neighbours.

.. image:: r33_route.png
   :width: 320

The picture shows the cells of the routed block (5_route.odb), coloured as
the tree stage's picture.

ECO
---

The first ECO (``make eco``, commit e7f162e, whose flow inputs are those
of commit 3f5c12b, 14 threads) started at 18:31 and read the same figures
(``ECO before slow: setup -55.76, hold 10.78``, ``fast: setup 228.05, hold
-3.07``). The skew step did nothing (71.2 ps is under its 75 ps aim). Its
reroute of all 215,168 nets was in its global route when the machine
stopped, and it left no router snapshot.

Two changes went into the ECO before it ran again:

* Setup repair uses the resizer's full move set (commit 3a06a1b). The
  first ECO's sizing-only sequence had stopped at -30.38 ps on
  ``u_hdrq_np.ring[3][39]`` after 81 resizes, and every net is rerouted
  after the repair anyway.
* The ECO runs in three steps (commit 0082e2a): func repair up to the
  legalized block (5_4_eco_repaired.odb), the ``shift`` mode hold repair on
  that block with the routed wires' SPEF, then one reroute for both modes
  (flow/eco_route.tcl). The tree stage had left ``shift`` hold at -35.40
  ps at FF on 6 paths, and its repair on the routed block after the ECO
  would have needed a second reroute of several hours.

The second ECO (commit 0082e2a, 14 threads) started at 19:27. On the
extracted wires, before any new routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
   * - before
     - -55.76 ps (271 endpoints)
     - -3.07 ps
   * - Vt swaps (458 cells, SLVT 12.25%)
     - -53.08 ps (78 endpoints)
     - -3.07 ps
   * - setup repair, full move set (25 buffers inserted, 3 removed, 3
       clones, 114 cells resized of which 78 by Vt, 9 pin swaps)
     - -16.94 ps (23 endpoints)
     - -3.07 ps
   * - design repair (8 buffers on 7 slew nets), hold repair (960 buffers
       for 1,081 endpoints under the 15 ps margin)
     - -16.94 ps
     - +15.00 ps

Changed nets are timed there on the session's global route. The ``shift``
step times every net on the SPEF extracted before the ECO, so the nets that
repair changed keep their old wires, and it read func setup at -45.23 ps on
39 endpoints for the same block. Its shift hold before repair was -45.23 ps
at FF on 115 endpoints (+36.87 ps at SS). With the tree stage's rule (a
guard of 0 ps, then 30 ps, and no new failing func endpoint) the repair
stopped twice (FLW-0959): func setup at SS went from 39 to 45 failing
endpoints with the guard at 0, and from 39 to 52 with it at 30, the worst
slack unchanged at -45.23 ps both times. The step is therefore its own
script (flow/eco_shift.tcl, commit 29f74a4): the same sessions, with up to
20 new failing func setup endpoints allowed on those estimates and the
worst slack held within 1 ps. The session with the guard at 30 ps (6,429
nets kept from repair; 506 hold buffers, 626 cells added) meets that rule,
and its database, written by the sessions at commit ebf7fcd, was taken as
5_4_eco_shift.odb by hand, as eco_shift.tcl would: ``shift`` hold +14.20 ps
at FF and +37.25 ps at SS, func hold +15.00 ps at FF and +16.06 ps at SS.
The reroute of every net (flow/eco_route.tcl, commit 29f74a4, 14 threads)
started at 20:28.

Routing check before the ECO
----------------------------

``signoff run signoff/rxtl.toml --only routing -j 2`` on the routed block
before the ECO (5_route.odb given as the final database, in a worktree of
commit 0082e2a) took 2,853 s and passed 6 of its 7 items; the seventh is
the pending row ``rxtl:routing``, under which nothing fails now. The
check's router-rule pass reported markers in each strip at both of its
gcell sizes (for example 21, 48 and 20 in the first three strips at 2.43
um, 14, 3 and 21 at 3.04 um), with no marker at the same place at both.
Run on the database outside the check, OpenROAD's check_drc gave 273
markers on the second strip with the database's own gcell grid, 48 with
the check's 2.43 um grid, and none in a 3 by 4 um box around one of them,
so these markers follow the gcell grid and the box, not the wires.

ECO reroute and its result
--------------------------

The reroute (flow/eco_route.tcl) removed the wires of 212,633 nets, routed
215,817 globally in 8:23 with no overflow (35.00% of the resources, against
35.03% in the route stage), and routed them in detail in 1:56:53 on 14
threads (peak 47.7 GB): 84,349, 13,414, 10,076, 364, 5 and 0 violations
after iterations 0 to 5. The antenna check found nothing. The ECO ended at
22:44.

On its own extraction (``ECO after``) the block is worse than before the
ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - after the ECO
   * - setup at SS
     - -55.76 ps (271 endpoints)
     - -191.64 ps (363 endpoints)
   * - hold at FF
     - -3.07 ps (3 endpoints)
     - -16.77 ps (2 endpoints)
   * - hold at SS, setup at FF
     - +10.78 ps, +228.05 ps
     - +7.17 ps, +174.17 ps
   * - pins over the slew limit
     - 11
     - 337 (worst 990 ps against 320 ps)

A session outside the repository (scripts/figures_load.tcl on 5_4_eco.odb
and 5_4_eco_out.spef, SS and FF) read the same slacks and the paths behind
them:

* The reroute lengthened many nets. Between the SPEF extracted before the
  ECO and the one after it, 449 nets that both hold grew to more than 1.5
  times their capacitance and above 5 fF, some five to eight times (for
  example ``u_hdrq_np.u_bank1.rdata[229]`` from 7.8 to 45.7 fF), while the
  total stayed at 420 pF. The worst setup path,
  ``u_arb.push_hdr[11]`` to ``u_hdrq_np.stage[0][11]``, runs through a
  buffer (``place55412``, unchanged by the ECO, 17 pins) whose net went
  from 30.3 to 62.0 fF, with a slew of 990 ps at the far gates.
* The worst FF hold path is a scan shift path between neighbouring payload
  flops, whose capture flop's clock pin sits 41.3 ps of wire behind its
  leaf buffer.
* The ``shift`` step's hold buffers lie on the ``hclk`` to ``core_clk``
  paths into the error log, where the func bound of 900 ps now fails by up
  to 78.0 ps (three to four HB4xp67 cells in series, over 100 ps each at
  SS). The step's func sessions read these paths on the SPEF from before
  the ECO, so its rule could not see them.

So the timing that the ECO repaired against, on the old wires and
estimates, did not hold once every net was routed anew. A full reroute is
the wrong last step for this block as it stands: the next ECO is to keep
the wires of the nets that it does not change.

``make trim`` (commit 29a2766) then swapped 446 cells to a faster Vt
(-191.64 to -126.03 ps at SS, 133 endpoints) and 10 to a slower one (FF
hold unchanged at -16.77 ps), with no cell moved.

Final database and sign-off groups
----------------------------------

``make final`` (commit 29a2766, 14 threads) wrote 6_final.odb and
6_final.gds from the trimmed block in 15 minutes. The project's figures
(scripts/figures.py on 6_final.odb at SS and FF, with OpenRCX extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - ``core_clk`` insertion, skew (ps)
     - 350, 80
     - 345.8, 75.4
     - 278.3, 72.3
   * - ``rx_fclkN`` insertion (ps)
     - 120
     - 109.9 to 119.9
     - 72.3 to 83.5
   * - capture skew (ps)
     - 20
     - 11.1 to 20.7 (``rx_fclk2``)
     - 10.8 to 22.8 (``rx_fclk2``)
   * - lane capture setup, hold slack (ps)
     - 0
     - +420.0 or more, +10.4 or more
     - +492.9 or more, +27.6 or more
   * - credit buses, latest arrival (ps)
     - 800
     - 535.6 (``cr_ready`` 455.6)
     - 340.5 (``cr_ready`` 305.4)
   * - SLVT, LVT, RVT share of 212,608 cells
     - SLVT 25%
     - 12.32%, 17.80%, 69.88%
     -

The sign-off checks ran in groups with ``signoff run signoff/rxtl.toml
--only ...``, each with its own ``--out``, in the run's worktree at commit
29a2766, beside one another. The function group (lock, design, bench,
coverage, mutants) ran earlier in the session on commit ebf7fcd, whose RTL
and bench are those of 8f815f5:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants
     - all pass (bench 21 of 21 items in 1,475 s; mutants the same three
       survivors)
   * - size, structure, equiv, crossings, gatesim, rtl
     - all pass (gatesim 24 of 24, rtl 7 of 7)
   * - placement, grid, power, macros, ir
     - all pass (201 mW on the workload, static drop 1.13%); goals has no
       bench figures in a group without the bench, so it errs there
   * - lvs
     - fails on gds/wires: 49 shapes of the database missing from the GDS,
       the first on M2 at 60.996, 56.655 um (6 of 7 items)
   * - drc (188 of 936 windows, 2,860 s)
     - fails: V1.M2.EN.2 at 46,831 places, M3.S.6 at 5,171, M2.S.6 at
       1,222, V1.S.3 at 73, M2.S.2 at 3, M4.S.2 at 2, and the same
       gds/wires item (2 of 9 items)
   * - electrical
     - open: 334 pins over the slew limit at SS (worst 0.984 ns against
       0.32 ns), 174 at TT, 162 at FF, both modes
   * - slack
     - open: setup -126.03 ps at SS on 133 endpoints (worst
       ``u_front.u_aligner.pay_count[1]`` to
       ``u_payload.macro_wdata_q[822]``); hold -16.77 ps at FF and -7.87 ps
       at TT on one scan shift path in both modes; 28 of 33 items pass,
       ``shift`` hold among them apart from that path
   * - corners, parasitics
     - pass
   * - exceptions, sdc, constrained (4,751 s, the constraint audit of
       both modes)
     - pass
   * - clocks
     - fails: clock slew at TT 127.82 ps against 60 ps at
       ``u_payload.macro_wdata_q[104]`` (75 of 32,315 clock pins over), in
       both modes (20 of 22 items)
   * - routing (3,497 s)
     - open: no open, no short, no net outside the die or above M7; rule
       markers in 18 items, most of them min area (41,541 on M2) and
       corner spacing (23,599 on M3); the check notes that no wire has a
       patch, since extract_parasitics drops them

The database that the ECO wrote holds no RECT patch in its wires (its DEF
has none, against 410,568 in the DEF of the route stage's 5_route.odb),
although the router's own count ended at 0 in both. The deck's via
enclosure count would fit that if those patches are what extends M2 round
a V1 where a wire ends; that is not yet shown.

The patches go in the ECO's last step. Its router snapshot of iteration 3
(eco_snapshots/drt_iter3.odb) has 410,946 RECT patches in its DEF; the
same database, after extract_parasitics in the same session (OpenROAD,
outside the repository), has none. rxtl_eco_write extracted before it
wrote 5_4_eco.odb. Commit 8232e17 writes first, and makes eco.tcl extract
its input in a session of its own, since its Vt-only path keeps the wires
of the session that extracted them.

A resumed ECO
-------------

To get a database with its patches without a second full reroute, ``make
eco-resume RXTL_ECO_FROM=eco_snapshots/drt_iter3.odb`` ran at commit
8232e17 (14 threads) from 00:21: the ECO's router snapshot of iteration 3,
the rest of its detailed route, then fill and the write before
extraction. The router stopped in its first iteration, after 19 minutes
and at 277 violations, with DRT-1231 (``u_fab.entry_q[207]/SE`` has no
access point; eco_resume.tcl reads pin access from the database). The Vt
trim and finish after it did not run, so the final database above is the
one without patches.

ECO of the changed nets
-----------------------

The third ECO keeps the route stage's wiring where it can. Its steps ran
one after another from a script outside the repository, as flow/flow.mk's
recipe runs them, on 14 threads. The first step (flow/eco.tcl at commit
f8cfd85, 01:40 to 02:02) extracted its input in a session of its own and
repaired as the second ECO had, to the same figures: Vt swaps -55.76 to
-53.08 ps, full-move setup repair -16.94 ps (23 endpoints), design repair,
960 hold buffers, FF hold +15.00 ps. Its ``shift`` step
(flow/eco_shift.tcl at commit 944da28, 02:02 to 02:12) also repeated the
second ECO's: 626 cells added, ``shift`` hold at FF from -45.23 ps (115
endpoints) to +14.20 ps, and func setup at SS, read on the SPEF from before
the ECO, from 39 to 52 failing endpoints with the worst unchanged at
-45.23 ps.

The reroute of the changed nets (flow/eco_route.tcl at commit 944da28)
compared the repaired block with the route stage's (5_3_fillcell.odb,
read in a session of its own): 2,136 cells new, resized or moved and 4,478
nets changed, 1,294 of them still wired. It removed those wires; the
global route gave guides to the 4,478 nets alone (38,331 um), and every
other net kept its wires and guides. The router stopped twice with
DRT-1231, a pin without access point:

* The first try stopped at the start of the router's first iteration, 14
  minutes after the step began, on ``u_front.u_aligner.pay_data[2248]/SE``,
  a changed net.
* The second try, with that net given new guides too, passed that point.
  Its iterations 0 and 1 left 5,933 and 338 violations in 37:47 and 41:03
  (the route stage's full route: 83,827 in 34:44, then 13,162), at a peak
  of 47.7 GB with about 23 GB of swap. Iteration 2 stopped at 60% on
  ``u_front.u_aligner.res_valid[1]/D``, a net that had kept its wires and
  that the router had ripped up.

Both pins fit the router finding access points only for the nets that it
is to route (not shown in its source), so any kept net that it rips up
could stop it again. The third try was stopped by hand at 04:03. Commit
186b3fe makes the reroute keep the guides instead of the wires: the
changed nets get new guides as before, then every wire is removed and every
net is routed in detail, each unchanged net on the route stage's own
guides (``RXTL_ECO_REROUTE=guides``, the default now).


ECO on kept guides
------------------

The reroute on kept guides (flow/eco_route.tcl at commit 186b3fe, 14
threads) started at 04:03 on the same repaired block
(5_4_eco_shift.odb). It removed the wires of the 4,478 changed nets, whose
new guides came to 38,331 um, then those of the 211,339 other wired nets,
every one of which had its guides from the route stage. The router's
iterations 0 and 1 left 83,531 and 13,015 violations in 32:46 and 47:52
(the route stage: 83,827 and 13,162 in 34:44 and about 49 minutes), at a
peak of 47.7 GB.
It converged to no violation in 1:55:06 (83,531, 13,015, 10,003, 312,
11, 7 and 0 after iterations 0 to 6) with a clean antenna check, placed
322,863 fillers, wrote 5_4_eco.odb before its extraction, and ended at
06:09 (2:06 for the step).

On its own extraction (``ECO after``), against the route stage's block and
the full reroute's:

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - full reroute (second ECO)
     - on kept guides (third ECO)
   * - setup at SS
     - -55.76 ps (271 endpoints)
     - -191.64 ps (363 endpoints)
     - -72.47 ps (59 endpoints)
   * - hold at SS, FF
     - +10.78 ps, -3.07 ps
     - +7.17 ps, -16.77 ps
     - +11.02 ps, +2.75 ps
   * - setup at FF
     - +228.05 ps
     - +174.17 ps
     - +244.31 ps
   * - pins over the slew or capacitance limit
     - 11, 0
     - 337, 0
     - 0, 0

A session outside the repository (scripts/figures_load.tcl on 5_4_eco.odb
and 5_4_eco_out.spef at SS, func mode) read the 59 failing endpoints: 17
are ``u_err_log.reg_rdata`` and 2 ``u_err_log.clear_pending``, on the
``hclk`` to ``core_clk`` paths that the 900 ps func bound holds (worst
``u_regs.reg_addr[0]`` to ``u_err_log.reg_rdata[5]``, 943.41 ps of data
path against 870.94 ps required, through four HB4xp67 hold buffers in
series, 121 to 200 ps each); the other 40 lie in ``core_clk`` and fail by
18.39 ps at most (``u_front.u_aligner.pay_rollback[1]`` to
``u_payload.macro_wdata_q[407]``, 15 of them into ``macro_wdata_q``, 7 into
``macro_addr_q``, 6 into ``u_fab.fab_data``). So the wires hold what the
repair measured on ``core_clk`` (-16.94 ps before the reroute), and the
bound paths fail as the full reroute's did: the ``shift`` step's func
check read the nets of the new hold buffers with no wire at all (they are
not in the SPEF from before the ECO, and that session reads only the
SPEF), so it timed those paths short of their routed delay; its rule let
func setup at SS go from 39 to 52 failing endpoints with the worst
unchanged.

``make trim`` (commit 78ce9de, 06:09 to 06:25) swapped 106 cells to a
faster Vt (-72.47 to -28.24 ps at SS, 59 to 27 failing endpoints). Its
useful skew step found 17 leaf buffers under the failing endpoints; 16
had registers with less than 20 ps of func hold slack and 4 with less than
20 ps of launch setup slack, and the one it slowed changed no worst slack.
It then swapped 4 cells to a slower Vt for hold, with FF hold unchanged at
+2.75 ps and no slew miss. ``make final`` wrote 6_final.odb and
6_final.gds in 15 minutes (to 06:40).

Sign-off groups on the third ECO's final database
-------------------------------------------------

Groups of ``signoff run --only`` started on that database at 06:41, each
with a folder of its own. The machine stopped before they ended, and its
build folder was lost with it. By then size, structure, crossings and equiv
had passed (logic group), placement and grid had passed (layout group), and
lvs had passed 7 of its 8 items, the eighth being that its pending row must
go since nothing failed under it. drc, routing, the timing checks, the
audit checks, gatesim, rtl, power, ir and macros had not ended. These
results are not carried further: the next layout, r34, is of the RTL of
commit 2ffe5d1 (runs/r34_lane_and_region.rst).
