Run r15: detailed routing of the r10 database runs out of memory
================================================================

The global route of r10 (no overflow) went into the flow's detailed route
stage (``do-5_2_route``) on 6 threads, three times. The machine has 47 GB.
Each attempt was stopped by a watchdog when less than 1.1 to 2.5 GB was left,
so that the other runs on the machine were not killed at random.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Allocator
     - Pin access
     - Iteration 0
     - Memory at the stop
   * - 1
     - glibc
     - 28:29
     - 10% at 12:45 (27.7 GB), 20% at 24:18 (41.4 GB, 15,299 violations)
     - 42.6 GB peak
   * - 2
     - glibc, ``MALLOC_ARENA_MAX=2``
     - over 1:39, not finished
     - not reached
     - 
   * - 3
     - jemalloc (``LD_PRELOAD``)
     - 20:24
     - 10% at 9:49 (26.0 GB)
     - 39.6 GB peak

From the log of attempt 1::

   [INFO DRT-0157] Number of guides:     2410920
   [INFO DRT-0176] GCELLGRID X 0 DO 449 STEP 570 ;
   [INFO DRT-0177] GCELLGRID Y 0 DO 626 STEP 570 ;
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:12:45, memory = 27667.18 (MB).
       Completing 20% with 15299 violations.
       elapsed time = 00:24:18, memory = 41432.69 (MB).

Before routing began the router held 7.3 GB. In iteration 0 it then grew by
about 1.4 GB for each percent of the block. A second allocator gave the same
growth, so fragmentation is not the cause. Capping glibc to two arenas made
the threads wait on the allocator, and pin access did not finish. No net has
more than 200 pins, so no single net explains the growth.

The block cannot be routed in detail on this machine as it stands. Still
open: whether the memory is released at the end of a batch of workers (the
router builds its workers in batches), and how it depends on the thread
count and on the top routing layer. The next attempt should measure that on
the current netlist before a full run, and the design's cell count, 25%
over its limit, adds to the load.
