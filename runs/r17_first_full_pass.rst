Run r17: first full pass to GDS
===============================

The r14 placement (RTL of commit eaf51a7) went on through the clock tree,
global and detailed routing and the final stage, with the flow of commit
d0f2e3b and the routing settings of commit d5b42ec. Timing repair was left
out after the tree and after global routing, so that the block reaches a
GDS and a full ``signoff run`` within a working session. The aim is a dirty
first layout that closure can work from, not a clean one.

Clock tree
----------

The tree stage took 26:34 on 12 threads, 4.7 GB. Without repair, the flow's
own figures (both corners loaded, placement parasitics) were::

   worst slack max -201.98
   worst slack min -146.68

scripts/figures.py on 4_cts.odb, one corner at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - ``core_clk`` insertion (ps)
     - 350
     - 668.6
     - 467.2
   * - ``core_clk`` skew (ps)
     - 80
     - 148.5
     - 135.4
   * - ``rx_fclkN`` insertion (ps)
     - 120
     - 251.0 to 263.5
     - 140.6 to 152.2
   * - capture skew (ps)
     - 20
     - 6.8 to 10.7
     - 5.3 to 12.1
   * - lane capture setup slack (ps)
     - 0
     - 606.2 to 634.5
     - 581.4 to 590.7
   * - lane capture hold slack (ps)
     - 0
     - -117.3 to -147.3
     - -34.7 to -51.7
   * - ``cr_ready`` latest arrival (ps)
     - 800
     - 985.8
     - 

The lane inputs arrive 100 to 450 ps after their clock edge, so every
picosecond of lane insertion comes off the capture hold slack. The tree
builder treats the five FIFO entry clock gates of each lane as macro sinks
and delays the capture flops' branch to match them::

   [INFO CTS-0033] Balancing latency for clock rx_fclk0
   [INFO CTS-0036]  inserted 3 delay buffers

This explains most of the lane insertion and the hold misses at the lane
inputs. It is the reading of the log and the tables, not yet tested by a
tree built without the balancing.

Global route
------------

Global routing (with the flow's pin access first) took 48:10, 7.3 GB, and
left no overflow::

   Total         11135007       3414622           30.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2381074 um

Detailed route
--------------

The first attempt ran with the end iteration at 6 on 14 threads. Its first
iteration took 63 minutes and left 75,087 violations, most of them on M2
(eolKeepOut 27,195, recheck 10,747, short 6,629)::

   [INFO DRT-0199]   Number of violations = 75087.
   [INFO DRT-0267] cpu time = 12:13:19, elapsed time = 01:03:00, memory = 44007.73 (MB), peak = 47810.95 (MB)

Memory grew past the machine's 48 GB at 50% of that iteration (47.3 GB
resident and 0.3 GB left), so 32 GB of swap files were added while the
router ran. Swap use reached 17.6 GB, so the iteration needed about 65 GB in
all. The router's next two iterations also rip up and route the whole block
(its strategy table), so at the speed of the first the remaining five would
not have ended within the session. The run was stopped at the start of its
second iteration and started again from the saved global route with the end
iteration at 1 (commit d5b42ec). That value turned out to run iterations 0
and 1, not iteration 0 alone.

The router builds its workers in batches of up to 1,024 and keeps each
batch's results until the batch ends (read from the router's source), which
explains the steep growth up to 20% of the first iteration (7.1 GB before
it, 41.6 GB at 20%), but not the slower growth after it. This version has no
setting for the batch size, so the remedies are a smaller block or more
memory. Routing this block on a machine of 48 GB needs swap, as here.

Second attempt
--------------

The second attempt, on the same 14 threads, ended its first iteration with
the same 75,087 violations. Iteration 1 took 78 minutes, with up to 22 GB
in swap, and left 14,028, most of them on M2 and M3::

   [INFO DRT-0199]   Number of violations = 14028.
   eolKeepOut           0   5691      0    766      0    378      0     24      0      0
   Metal Spacing      669    244      0   1935      0     93      0     12      0      0
   Took 9603 seconds: detailed_route ... -droute_end_iter 1 -verbose 1 -drc_report_iter_step 5

The whole detailed route stage took 2:40 and wrote 5_route.odb.

.. list-table::
   :header-rows: 1

   * - Figure
     - After iteration 0
     - After iteration 1
   * - violations
     - 75,087
     - 14,028
   * - shorts
     - 9,513
     - 1,181
   * - wirelength (um)
     - 1,997,053
     - 1,992,024
   * - peak resident memory (GB)
     - 47.8
     - 47.8

Final stage and sign-off
------------------------

The final stage (extraction, reports, GDS merge) took 36 minutes on 14
threads. From 6_finish.rpt (both corners, extracted parasitics)::

   tns max -521066.56
   worst slack max -345.71
   setup violation count 6406
   hold violation count 3656
   max slew violation count 734
   max cap violation count 7

``make signoff JOBS=10`` then ran in the run's own worktree, at commit
d0f2e3b with the routing settings of d5b42ec and the sign-off configuration
of 753dee9. The worktree lies outside the project's usual place, so the lock
check found no lock to compare (N/A). Results of the checks that had ended
when this record was written::

   OPEN  size         1 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  bench        21 of 21 items passed, 206 s
   PASS  coverage     5 of 5 items passed, 342 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  grid         7 of 7 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 664 s
   FAIL  gatesim      24 of 25 items passed, 1219 s
           fail pending/*: nothing fails under the pending row rxtl:gatesim: remove the row
   PASS  macros       11 of 11 items passed, 1449 s
   OPEN  rtl          3 of 6 items passed, 2048 s
   OPEN  drc          3 of 11 items passed, 2365 s
   PASS  crossings    15 of 15 items passed, 3117 s
   OPEN  lvs          6 of 7 items passed, 4265 s
           fail shorts: 613 shorts: VDD to VSS to _000146_ to _000453_, _154208_ to scan_out_6, ...

gatesim passes every run on the synthesized and the routed netlist; its only
failure is the stale pending row, which is now removed. rtl fails as in r16,
because this layout's synthesis predates the names fix of r18. The deck ran
on 188 of the die's 936 windows and found M4 bends (38), M4 spacing (54 and
72), M5 spacing (2) and V3, V4 and V6 spacing (1, 2, 21 and 1), all in the
windows it drew. The V6 spacing is in the grid's via arrays. The router's
own count is 14,028.

The project's scripts on 6_final.odb (extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - ``core_clk`` insertion (ps)
     - 350
     - 580.2
     - 372.0
   * - ``core_clk`` skew (ps)
     - 80
     - 120.3
     - 100.9
   * - ``rx_fclkN`` insertion (ps)
     - 120
     - 241.3 to 251.9
     - 133.4 to 142.5
   * - capture skew (ps)
     - 20
     - 5.0 to 8.2
     - 4.3 to 6.0
   * - lane capture hold slack (ps)
     - 0
     - -111.9 to -135.5
     - -29.7 to -41.9
   * - ``cr_ready`` latest arrival (ps)
     - 800
     - 897.6
     - 512.8
   * - SLVT share
     - 25%
     - 6.93%
     - 

At SS two lane trees (rx_fclk0 and rx_fclk1) now count as balanced to
``core_clk``, since their insertion passes half the ``core_clk`` mean
(246.8 ps). The scan shift simulation passed on the routed netlist (16
chains, 32,079 flops, 9,521 bits, no mismatch, 395 s), and so did the
four-state reset simulation (``cr_ready`` high from 43.3 ns, 140 s).

The layout picture is runs/route.png, and runs/route_drc.png is the flow's
picture of the final block with the router's markers.

LVS traced the GDS's metal and vias to the cells' pins and found 613
shorts, one of them joining VDD and VSS through signal nets, which matches
the router's 1,181 remaining shorts. crossings passes on the routed netlist.

Second sign-off run
-------------------

``make signoff JOBS=10`` ran again from the start on the same block, in the
same worktree, with the pending list of commit 25dc589 less the placement
row. Two earlier starts of the day were stopped within 25 minutes because
gatesim and placement now passed under stale pending rows, which the tool
reports as failures. The run began at 10:22. Its checks::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 135 s
   OPEN  size         1 of 2 items passed, 136 s
   PASS  structure    7 of 7 items passed, 195 s
   PASS  bench        21 of 21 items passed, 271 s
   PASS  coverage     5 of 5 items passed, 380 s
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 755 s
   PASS  gatesim      24 of 24 items passed, 1868 s
   OPEN  rtl          3 of 6 items passed, 3457 s
   OPEN  drc          3 of 11 items passed, 3708 s
   PASS  power        9 of 9 items passed, 5162 s
   OPEN  lvs          6 of 7 items passed, 6690 s
   PASS  placement    4 of 4 items passed, 6761 s
   PASS  crossings    15 of 15 items passed, 6767 s
   FAIL  electrical   0 of 13 items passed, 8184 s
   PASS  parasitics   3 of 3 items passed, 8197 s
   OPEN  slack        25 of 33 items passed, 8211 s
   PASS  corners      11 of 11 items passed, 8212 s
   PASS  grid         7 of 7 items passed, 8393 s
   PASS  exceptions   3 of 3 items passed, 16658 s
   PASS  clocks       22 of 22 items passed, 16660 s
   PASS  constrained  19 of 19 items passed, 16662 s
   PASS  sdc          28 of 28 items passed, 16663 s
   PASS  ir           2 of 2 items passed, 17008 s
   PASS  macros       11 of 11 items passed, 17414 s

The constraint audit of each mode took about 70 minutes on the routed block,
one thread each, and held the run for over four hours. drc and lvs repeat
the first run's findings. The slack items that fail::

   fail output_setup/func/SS: -0.097589 ns, u_credit.cr_ready$_SDFF_PP0_/QN to cr_ready
   fail setup/func/SS: -0.34571 ns, u_payload.distance_q[18]$_SDFF_PP0_/QN to u_payload.macro_wdata_q[777]$_DFFE_PP_/D; 6405 of 66909 endpoints miss
   fail hold/func/SS: -0.13547 ns, rx_lane0_data[49] to g_lane[0].u_capture.data[49]$_DFF_P_/D; 904 of 66876 endpoints miss
   fail hold/func/TT: -0.073724 ns, ...; 2225 of 66876 endpoints miss
   fail hold/func/FF: -0.053369 ns, u_payload.macro_wdata_q[708]$_DFFE_PP_/QN to u_payload.u_ram_b1_s1.u_macro/wd_in[68]; 3561 of 66876 endpoints miss
   fail hold/shift/SS: -0.25179 ns, u_regs.reg_req$_DFFE_PP_/QN to u_err_log.u_sync_req.stage1$_DFF_P_/D; 1002 of 66295 endpoints miss

electrical fails on the slew limit at 734 pins at SS (worst 1.345 ns against
0.32 ns) and on 7 drivers over the capacitance limit (worst 45.9 fF against
23.0 fF). The worst pins hang on the ``test_mode`` port net and its
inversion, which reach cells across the die without a buffer: the flow held
``test_mode`` by case analysis, so repair took the nets as constant. No
pending row covered electrical, so it fails the run and is now listed. In
``shift`` mode the first stage of a synchronizer misses hold by 251.8 ps,
since the flow repairs hold with the functional constraints only. IR drop is
2.72% on VDD and 0.71% on VSS, static, with ideal supplies on the M9 pins.

The run ended at 16:07 with its last checks and the verdict::

   OPEN  routing      4 of 30 items passed, 20697 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rxtl: run once with --record, and commit it
   SIGNOFF FAIL rxtl (not signed off): 20 passed; failed: electrical, record; open: size, rtl, routing, drc, lvs, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

routing finds no open among 201,314 signal nets and no net outside the die
or above its layers, and 12,763 markers in 26 rule families, most of them
end-of-line keep-out on M2 (5,691) and cut spacing on V3 and V4, which
matches the router's 14,028. record fails because runs/signoff.csv holds
no figures yet. This layout, without timing repair and with an unfinished
route, is not a baseline to hold later runs to, so the row waits for the
first repaired and fully routed layout (pending row rxtl:record). Both
modes were judged: the timing, constraint and electrical items cover
``func`` and ``shift``.

``make signoff`` then ran the project's scripts on the same 6_final.odb.
The scan shift simulation passed (16 chains, 32,079 flops, 9,521 bits, no
mismatch, 439 s) and so did the four-state reset simulation (``cr_ready``
high from 43.294 ns, 129 s). The hand-off figures were still running when
this record was written; the database is the one measured above, whose
tree, lane capture and ``cr_ready`` figures fail as listed.
