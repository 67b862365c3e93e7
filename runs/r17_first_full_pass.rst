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
