Run r28: tree stage, global route and detailed route
====================================================

r28 is r22's synthesis placed with one site of global padding
(runs/r28_placement_padding.rst). This record covers the stages after
placement.

Tree stage
----------

r28 ran ``make cts`` on 8 threads with the flow of commit 52bd189 (the
select copies of commit 07506b7, the shared clock wire estimate of commit
7603afe), in 62 minutes (22:58 to 00:00). The stage's own report, before
post_cts.tcl, read -232.67 ps (TNS -379 ns). post_cts.tcl then repaired
setup on the worst 5% of 4,570 failing endpoints (27 minutes) and hold
(7 minutes)::

   0*    |   0 |    0 |  0 | 0 |  0 | +0.0% | -213.844 | -22017.0 | -295597.5 | 4570 | u_payload.macro_wdata_q\[484\]$_DFFE_PP_/D
   final |  10 | 1623 | 63 | 9 | 25 | +0.0% |  -36.040 |  -4341.8 |   -7352.1 |  736 | cr_ready
   [INFO RSZ-0032] Inserted 7632 hold buffers.

The ``shift`` step::

   mode   check  corner worst before  failing  worst after  failing
   shift  hold   slow         -93.95        6        38.58        0
   func   setup  slow         -34.44      706       -34.44      706
   func   hold   slow          22.19        0        22.19        0
   shift  hold   fast         -72.58       17        15.00        0
   func   setup  fast         280.12        0       280.12        0
   func   hold   fast          14.97        0        15.01        0

It added 97 cells. Against r22's tree stage (same synthesis, no padding,
one lane select): func setup at SS -34.44 ps on 706 endpoints against
-45.59 ps on 673, and 7,632 hold buffers against 8,209.

Figures of the tree database (scripts/figures.py, placement parasitics with
the platform's clock wire RC, 2 threads, 19 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r22 SS
     - r28 SS
     - r28 FF
   * - ``core_clk`` insertion, skew
     - 350 ps, 80 ps
     - 630.7 ps, 158.1 ps
     - 603.5 ps, 129.3 ps
     - 503.6 ps, 124.0 ps
   * - ``rx_fclkN`` insertion
     - 120 ps
     - 136.6 to 160.7 ps
     - 150.0 to 173.8 ps
     - 89.2 to 104.7 ps
   * - ``rx_fclkN`` capture skew
     - 20 ps
     - 9.8 to 15.0 ps
     - 2.8 to 4.0 ps
     - 2.6 to 3.0 ps
   * - lane capture setup, hold slack
     - 0 ps
     - +399.0, +21.4 ps (worst)
     - +384.6, +17.7 ps (worst)
     - +473.3, +37.3 ps (worst)
   * - ``cr_ready`` latest arrival
     - 800 ps
     - 893.7 ps
     - 1,044.1 ps
     - 
   * - SLVT share
     - 25%
     - 4.80%
     - 4.69% of 206,126 cells
     - 

The select copies cut the lane capture skew to a third, but insertion came
out 13 ps longer than with one select, and 43 to 49 ps over r24's reading
of the same trees (106.8 to 124.9 ps, at the same clock wire RC, on r21's
placement without legalization or repair). The latest lane 0 flop at SS
shows why::

   1    8.7   43.9   24.6 1024.6 ^ rx_fclk0 (in)
   2    4.2   15.4   34.0 1058.5 ^ clkbuf_0_rx_fclk0/Y (BUFx12_ASAP7_75t_L)
   4    6.6   16.0   26.1 1084.6 ^ clkbuf_1_0__f_rx_fclk0/Y (BUFx12_ASAP7_75t_L)
   2    4.6   29.1   28.2 1112.8 ^ _341766_/Y (AO21x2_ASAP7_75t_SL)
  54   26.4   29.4   31.9 1144.7 ^ clkbuf_lane0_trunk0/Y (BUFx16f_ASAP7_75t_L)
             30.1    2.4 1147.0 ^ g_lane[0].u_capture.mark[2]$_DFF_P_/CLK

The tree builder, kept off the select and trunk nets, still buffered the
port net to the eight select copies with two BUFx12 levels (60 ps), which
r24's trial did not have. Commit 3817c45 keeps the builder off the port
nets too; r24 read the unbuffered port net at 39.1 ps for lane 3, so about
45 ps of the 173.8 would go. It is not in r28. The routed block decides the tree figures; the trunk rule's RC
gave ``core_clk`` 311.1 ps in r25.

Global route
------------

The global route stage ran on 8 threads with the flow of commit 1976a2f,
whose only change for this stage caps setup repair at 400 iterations
(flow/pre_grt.tcl). It took 1:28: pin access 14 minutes, routing 12,
repair_design 5 and repair_timing 41 (setup 13, hold 28). No overflow::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       1748930   795676     45.50%       0 /  0 /  0
   M3       2434329  1429841     58.74%       0 /  0 /  0
   M4       1869042   483147     25.85%       0 /  0 /  0
   M5       1991839   629529     31.61%       0 /  0 /  0
   Total   11113922  3784476     34.05%       0 /  0 /  0

With the global route's parasitics, setup read -182.46 ps on 3,189
endpoints, against -34.44 ps from the tree stage's estimate. The capped
repair took it to -49.38 ps, 400 iterations and a last pass of 1,528 Vt
swaps; r22's uncapped repair had reached -65.58 ps after 1,280 iterations
and over an hour. Hold repair added 1,300 buffers (within 4 ps of its 15 ps
margin, RSZ-0064). The stage's report::

   tns max -13285.51
   worst slack max -49.66
   Clock core_clk
    329.05 source latency u_merge.beat_data[490]$_DFF_P_/CLK ^
   -254.74 target latency u_front.u_aligner.parity1[2]$_DFF_P_/CLK ^
     86.34 setup skew

The tree stage estimates every clock net at the trunk rule's RC
(``RXTL_CLOCK_WIRE_RC``, 6.27 ohm/um), while the leaf nets run on M2 and M3.
With the global route's layers, ``core_clk`` reaches its latest flop at 329
ps, inside the 350 ps limit, and the skew that repair had worked against is
different. That is the likely share of the 148 ps between the two readings;
it was not split into parts in this run.

Detailed route
--------------

The detailed route started at 01:29 on 14 threads with the flow of commit
1976a2f, which saves the database after each router iteration
(flow/pre_route.tcl) into ``drt_snapshots/`` of the results folder. Pin
access took 8 minutes and track assignment 1.5. The first two iterations
rip up and reroute the whole block (the router's strategy table)::

   [INFO DRT-0199]   Number of violations = 84511.
   [INFO DRT-0267] cpu time = 11:46:23, elapsed time = 01:00:10, memory = 43777.18 (MB), peak = 47681.87 (MB)
   [INFO DRT-0199]   Number of violations = 14424.
   [INFO DRT-0267] cpu time = 15:02:44, elapsed time = 01:27:40, memory = 36333.08 (MB), peak = 47681.87 (MB)

Swap use rose to 21.5 GB in the second iteration, which is why it took half
as long again as the first; a second swap file of 16 GB was added while it
ran. The third iteration was running when this record was written, and the
route continues from ``drt_iter1.odb`` with ``make route-resume`` if the
machine stops.

.. list-table::
   :header-rows: 1

   * - After iteration 1
     - r17
     - r28
   * - violations (after iteration 0)
     - 14,028 (75,087)
     - 14,424 (84,511)
   * - shorts on M2, M3, all layers
     - 
     - 825, 212, 1,209
   * - M2 end-of-line keep-out
     - 5,691
     - 6,075
   * - M3 metal spacing
     - 1,935
     - 417
   * - M6 and M7 rect-only
     - 0
     - 470, 80
   * - wirelength (um)
     - 1,992,024
     - 2,196,450
   * - time, iterations 0 and 1
     - 63 + 78 minutes
     - 60 + 88 minutes

The on-track supply stacks took the M3 spacing markers from 1,935 to 417.
M2 end-of-line markers did not fall with the global padding: r28 carries
8,932 hold buffers and the repairs that r17 had not, and 10% more wire.
The M6 and M7 rect-only markers are new; the only wide wires there are the
``core_clk`` trunk and branch nets of flow/core_tree.tcl, at double width,
which are the likely source; not yet looked at in the layout.

Not in this record: the end of the detailed route, the timing ECO
(``make eco``, not yet run on this block), the finish stage and the
sign-off.
