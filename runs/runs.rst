Runs
====

Each row is a run that decided something. Slacks are ``core_clk`` setup at
the slow corner unless the row says otherwise. Figures that rest on the SRAM
macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 44,454 (197,383 cells)
     - r01_first_synthesis.rst
   * - r02
     - detailed placement
     - -740.66
     - -3,258
     - +0.83 (slow corner, ideal clocks)
     - 
     - 
     - 48,040 at 54%
     - r02_first_placement.rst
   * - r03
     - bench on RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - r03_first_bench.rst
   * - r04
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - core 246.83 x 345.60 at 52.99%
     - r04_floorplan_check.rst
   * - r05
     - global route (failed)
     - -789.14 placed, -1,006.31 after the tree
     - -2,793 placed
     - -4.44 after hold repair (flow, both corners)
     - 8,790 (GRT-0116)
     - 
     - 47,931 at 56% placed
     - r05_first_clock_tree.rst
   * - r06
     - global placement (CI)
     - 
     - 
     - 
     - 
     - 
     - 
     - r06_ci_layout.rst
   * - r07
     - detailed placement
     - -667.40
     - -2,579
     - 
     - 
     - 
     - 48,132 at 56%
     - r07_payload_registers.rst
   * - r08
     - detailed placement
     - -437.87
     - -1,588
     - 
     - 
     - 
     - 49,761 at 56%
     - r08_pick_from_flops.rst
   * - r09
     - global route (failed)
     - -1,965.31 placed (not timing-driven)
     - -6,220 placed
     - 
     - 98 (GRT-0116), 69 of them on M7
     - 
     - 51,587 at 58% placed
     - r09_staggered_headers.rst
   * - r10
     - global route
     - -2,352.44 (flow, no setup repair)
     - -7,732
     - -47.47 (flow)
     - 0
     - 
     - 53,947 with macros
     - r10_m7_straps.rst
   * - r11
     - CI on a clean clone (pass, 38:53)
     - 
     - 
     - 
     - 
     - 
     - 
     - r11_ci_time.rst
   * - r12
     - clock tree trials on the r05 placement
     - 
     - 
     - 
     - 
     - 
     - 
     - r12_clock_tree_trials.rst
   * - r13
     - clock tree (stopped in setup repair)
     - -542.28 placed, -476.7 after the tree and 50 repair moves
     - -1,343 placed
     - 
     - 
     - 
     - 49,905 at 56%
     - r13_timing_driven_place.rst
   * - r14
     - detailed placement; clock tree stage in hold repair
     - -154.05 placed, -31.19 after the tree and setup repair (flow)
     - -183
     - 
     - 
     - 
     - 48,997 at 55%
     - r14_third_timing_attempt.rst
   * - r15
     - detailed route (out of memory)
     - 
     - 
     - 
     - 
     - 
     - 
     - r15_detailed_route_memory.rst
   * - r16
     - logic checks on the r14 netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - r16_logic_checks.rst
   * - r17
     - GDS and ``make signoff`` (first full pass, no timing repair): SIGNOFF FAIL
     - -201.98 after the tree (flow, placement parasitics)
     - 
     - -146.68 after the tree (flow); lane capture -117.3 to -147.3 at SS
     - 0 (global route)
     - 14,028 after two iterations
     - 
     - r17_first_full_pass.rst
   * - r18
     - synthesis with register names kept, rtl check
     - 
     - 
     - 
     - 
     - 
     - 45,567.9 (196,265 cells)
     - r18_register_names.rst
   * - r19
     - global route (clock trees and hold repair, no setup repair)
     - -222.36 placed, -251.42 after the tree, -389.75 at global route (flow)
     - -348 placed, -700 at global route
     - +10.50 after the tree, 193 misses at global route (flow); lane capture +17.2 to +34.0 at SS
     - 0
     - 
     - 48,996 at 55% placed
     - r19_clock_trees.rst
   * - r20
     - detailed placement (payload store change)
     - -203.67
     - -197
     - 
     - 
     - 
     - 49,461 at 56%
     - r20_payload_store.rst
   * - r21
     - detailed placement (memory pass fix)
     - -222.85 (+200.5 before placement, 157.6 with the old hook)
     - -160
     - 
     - 
     - 
     - 49,196 at 55% (190,942 cells synthesized)
     - r21_memory_pass.rst
   * - r27
     - RTL and unit benches (arbiter reset, payload read request)
     - 
     - 
     - 
     - 
     - 
     - ``rxtl_order_arb`` 1,310.04 alone (was 1,311.19)
     - r27_reset_and_read_request.rst
   * - r23
     - detailed route probes (iteration 0, r19 global route) and r17 marker analysis
     - 
     - 
     - 
     - 
     - no gcell step kept iteration 0 under 28 GB; M3 spacing markers at supply via stacks
     - 
     - r23_route_capacity.rst
   * - r24
     - lane trees on r21's placement without entry gates (trials)
     - 
     - 
     - 
     - 
     - 
     - ``rxtl_lane_fifo`` 452.5 alone (was 292.9)
     - r24_lane_enable_flops.rst
   * - r26
     - shift-mode hold repair on r19's tree database
     - -252.89 (func, unchanged)
     - 
     - shift +14.52 SS, -40.41 FF (12 misses)
     - 
     - 
     - 
     - r26_shift_hold.rst
   * - r25
     - core_clk trunk trials on r21's placement
     - 
     - 
     - 
     - 
     - 
     - 
     - r25_core_trunk.rst
   * - r22
     - clock tree stage (core trunk, setup and hold repair, shift-mode hold)
     - -219.31 placed; -45.59 after the tree and repair
     - -336 placed; -9.1 after repair
     - +32.11 SS, +15.01 FF (func); shift 0 misses
     - 
     - 
     - 91,020 die (fixed outline), 53.90% (176,075 cells synthesized)
     - r22_tree_stage.rst
   * - r28
     - detailed placement with one site of global padding (r22 synthesis)
     - -187.81
     - -196
     - 
     - 
     - 
     - 91,020 die, 53.90%
     - r28_placement_padding.rst
   * - r28
     - tree stage, global route and two detailed route iterations
     - -34.44 after the tree and repair; -49.66 after global route and repair
     - -13.3 after global route
     - +22.19 SS, +15.01 FF after the tree (func); shift 0 misses
     - 0
     - 14,424 router violations after iteration 1
     - 51,248 of cells at global route (58%)
     - r28_tree_and_route.rst
   * - r29
     - full build of commit 0675386: trunk at double spacing, lane port nets unbuffered; global route, detailed route
     - -187.81 placed; -36.41 after the tree and repair; -98.93 after global route and repair
     - -196 placed; -53.3 after global route
     - +15.32 SS, +14.97 FF after the tree (func); shift 0 misses; +9.68 after global route
     - 0
     - 4 router violations at the end of the route (82,993, 13,455, 10,053, 332 after iterations 0 to 3)
     - 51,320 of cells at global route (58.1%)
     - r29_full_build.rst
   * - r30
     - full build: RTL of commit 74ecf67, flow of commit 4c7a8e7 (Vt swap by slack, lane clock pins, SLVT tree cells); global route; detailed route started
     - -242.23 placed; -7.38 after the tree, its Vt swap and repair; -37.33 after global route and repair
     - -164.9 placed; -3.43 after global route
     - +15.31 SS, +15.00 FF after the tree (func); shift 0 misses; -6.70 FF after global route (one path left by repair)
     - 0
     - 84,275 router violations after iteration 0; the route stopped with the machine in iteration 1
     - 49,974 of cells placed (57%)
     - r30_vt_swap.rst
   * - r31
     - tree stage of commit d00bec5 (port buffers) on r30's placement; route stage of commit b88072a (slew margin 20% after global route)
     - -7.38 after the tree, its Vt swap and repair; -34.66 after global route and repair; -64.21 routed and extracted
     - -2.32 after global route
     - +15.98 SS, +15.00 FF after the tree (func); shift 0 misses; -4.77 FF after global route; -5.45 FF routed and extracted
     - 0
     - 0 router violations after iteration 5 (83,835, 13,032, 9,721, 376, 14 after iterations 0 to 4)
     - 
     - r30_vt_swap.rst, r31_route_and_eco.rst
   * - r32
     - full build from an empty folder (flow of commit eb94bda to placement); three core_clk plans side by side to the global route (r32a r31's plan, r32b and r32c nets split among buffers side by side); r32c's detailed route started
     - -242.23 placed; after the tree -7.38 (a), -9.03 (b), -12.40 (c); after global route and repair -34.66 (a, as r31), -37.33 (b), -43.08 (c)
     - -164.9 placed; -2.32 (a), -1.41 (b), -1.37 (c) after global route
     - +15.98 SS, +14.99 to +15.00 FF after the tree (func); global route -4.77 FF (a), +7.41 (b), +12.32 (c)
     - 0 (a, b, c)
     - 
     - 
     - r32_core_tree_split.rst
   * - r33
     - full build of the RTL of commit 8f815f5 (receive path mends) on the die of commit 3f5c12b (92,114 um2); routed with no router violation; ECO in three steps with a full reroute (commit 29f74a4), Vt trim and finish (commit 29a2766); final database not signed off (sign-off groups: drc, lvs, routing, clocks, electrical and slack fail; the ECO wrote its database without the router's patches); third ECO rerouted on the route stage's guides, Vt trim and finish (commit 78ce9de), its sign-off groups cut off with the machine
     - -174.26 placed; -3.64 after the tree, its Vt swap and repair; -14.21 after global route and repair; -55.76 routed and extracted; -16.94 after the ECO's repair on the old wires; -191.64 after its reroute; -126.03 after the Vt trim (final, sign-off); third ECO: -72.47 after its reroute on kept guides, -28.24 after the Vt trim (final)
     - -72.7 placed; -0.02 after global route; -3.50 routed and extracted
     - +16.01 SS, +15.00 FF after the tree (func); shift -35.40 FF on 6 endpoints; +9.44 after global route; -3.07 FF on 3 endpoints routed and extracted; final -16.77 FF, -7.87 TT on one scan shift path, both modes
     - 0
     - 0 router violations after iteration 7 (83,827, 13,162, 9,902, 313, 28, 1, 1 after iterations 0 to 6); the ECO's reroute 0 after iteration 5 (84,349, 13,414, 10,076, 364, 5); the third ECO's reroute 0 after iteration 6 (83,531, 13,015, 10,003, 312, 11, 7)
     - 51,683 of cells at global route (58%)
     - r33_mended_rtl.rst
   * - r34
     - full build of the RTL of commit 2ffe5d1 (lane reset and region step mends) from an empty folder on r33's die (flow of commit 55f5b8a to the route stage); routed with no router violation; ECO (repair, ``shift`` step, reroute on the route stage's guides; commits a85665c and 4b12a17), Vt trim and finish (commit 3c4f9e1); final database not signed off (runs/r34_lane_and_region.rst gives the sign-off groups)
     - -227.18 placed; -25.64 after the tree, its Vt swap and repair; -5.63 after global route and repair (40 ps margin); -56.27 routed and extracted; -5.06 after the ECO's repair on its session's global route; -23.63 after its reroute; -23.63 after the Vt trim (final, 22 endpoints)
     - -175.9 placed; -0.02 after global route; -0.17 final (finish report)
     - +16.07 SS, +14.49 FF after the tree (func); shift +15.01 FF after the tree; +1.24 FF routed and extracted; +15.00 FF after the ECO's repair; +14.90 SS, +7.77 FF after its reroute and after the trim
     - 0
     - 0 router violations after iteration 5 (75,671, 10,981, 7,847, 262, 16 after iterations 0 to 4); the ECO's reroute 0 after iteration 5 (75,510, 11,519, 7,731, 287, 5)
     - 24,341.6 of cells at the floorplan (52.82% of the 92,114 um2 die)
     - r34_lane_and_region.rst
