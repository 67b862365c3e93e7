Run r14: third timing attempt, placed
=====================================

The RTL of commit eaf51a7 went through ``make place`` on 6 threads with the
flow of commit 5035720. This is the third change made for placed timing,
after r07 (registered payload macro inputs) and r08 (the order pick started
from flops). It took the remaining long paths of r08 and r13 apart in the
RTL:

* The payload store decides its spill and pending flags a cycle earlier, so
  that the macro address and the east output state start from flops.
* The east output precomputes its pick and read pointer wrap from registered
  state.
* The aligner's ``pay_rollback`` moves the payload store's pointers a cycle
  later instead of steering the write data of every lane.
* The arbiter's pushes and the queues' write pointers start from local
  flops, and the arbiter keeps its own copies of the queue arrivals.
* The core reset leaves its synchronizer through one registered copy per
  unit (a third stage), so that no reset net crosses the block.

Synthesis alone, without wires, moved the worst slack from -188.9 ps to
+175.9 ps and the synthesized cells from 203,848 to 196,475 (version of
these changes with the reset copies taken from the first stage; the copies
moved behind the second stage before this run).

From 3_detailed_place.rpt (slow corner, ideal clocks)::

   tns max -182622.52
   worst slack max -154.05
   Design area 48997 um^2 55% utilization.

Failing endpoints grouped by the units at their two ends
(scripts/path_groups.tcl, slow corner, placement parasitics)::

   path groups: 3912 failing endpoints
   u_payload -> u_payload             1235    -154.0  u_payload.cend_q[19] -> u_payload.spill_data_q[58]
   u_hdrq_cpl -> u_hdrq_cpl             83    -121.2  u_hdrq_cpl.u_bank0.u_macro/rd_out[92] -> u_hdrq_cpl.head_hash[15]
   u_fab -> u_payload                   62    -118.7  u_fab.pos_seq_q[21] -> u_payload.slot_unwritten[32]
   u_front -> u_payload               1410    -114.9  u_front.u_aligner.pay_rollback[0] -> u_payload.macro_wdata_q[153]
   u_arb -> u_hdrq_np                   27     -93.1  u_arb.free_hdr_valid -> u_hdrq_np.head_ido
   u_arb -> u_arb                      336     -90.2  u_arb.free_hdr_valid -> u_arb.g_order[0].run_valid[2]
   u_hdrq_p -> u_hdrq_p                  5     -88.8  u_hdrq_p.lane_first[0] -> u_hdrq_p.ring[2][14]
   u_fab -> u_fab                      710     -77.3  u_fab.head_q[1] -> u_fab.fab_data[368]
   u_arb -> u_hdrq_cpl                  12     -67.3  u_arb.free_hdr_valid -> u_hdrq_cpl.head_ro
   u_arb -> u_hdrq_p                    21     -41.6  u_arb.free_hdr_valid -> u_hdrq_p.head_hash[0]
   u_payload -> u_fab                   11     -34.4  u_payload.slot_unwritten[44] -> u_fab.state_q[28]

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r13
     - r14
   * - RTL
     - 063cbc0
     - 09eed86
     - eaf51a7
   * - placed WNS (ps)
     - -437.87
     - -542.28
     - -154.05
   * - placed TNS (ns)
     - -1,588
     - -1,343
     - -183
   * - failing endpoints (path groups)
     - 
     - 
     - 3,912
   * - design area, utilization
     - 49,761 um2, 56%
     - 49,905 um2, 56%
     - 48,997 um2, 55%

The block still misses the -47 ps target by 107 ps after three attempts.
What is left is spread over nine unit pairs. The worst is inside the payload
store, where the end of a completion (``cend_q``) still chooses the spill
data. Next come a header macro's read data into the head hash of its own
queue, the east output's position sequence into the payload store's
unwritten flags, and the arbiter's ``free_hdr_valid``, which fans out into
all three queues. Each needs one more register or a decision taken a cycle
earlier. The stage times were 12:56 for synthesis, 16:12 for the floorplan,
57:17 for global placement, 17:20 for repair and 15:57 for detailed
placement.

Clock tree stage
----------------

``make cts`` then ran on the same database on 8 threads. The tree had
30,682 ``core_clock`` sinks, 2,560 leaf buffers and a depth of 8 to 9. With
propagated clocks the worst slack fell to -201.98 ps, and setup repair on
the worst 5% of the endpoints took it to -31.19 ps in 6,118 s (placement
parasitics, slow corner)::

   [INFO RSZ-0094] Found 5116 endpoints with setup violations.
         0* | ... | -201.982 |   -34679.1 |  -352107.2 |   5116 | u_payload.macro_wdata_q\[357\]$_DFFE_PP_/D
     final | ... |  -31.190 |    -4029.3 |    -8195.8 |    783 | u_payload.macro_wdata_q\[386\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair then found 14,309 endpoints and was still running when this was
written, so no tree database, tree figures or global route of this netlist
exist yet. The setup figure is the flow's own, before hold buffers and
legalization, and is not the placed figure that the target names.
