Run r19: clock trees and hold repair on the names-keeping synthesis
===================================================================

r19 is the second pass of the frozen RTL (commit eaf51a7) and the first
layout of the synthesis that keeps register names (r18). It took the flow of
commit 42f0ad7 through placement, the clock tree with hold repair, and global
routing. Setup repair stayed off. The clock tree settings came from trials on
the r17 placement, described first.

Lane tree trials
----------------

In r17 the lane clock passed the clock select, an AO21x1 in RVT that took
57 ps at 90 ps of slew, and the tree builder then split each lane into a
tree for the five FIFO entry clock gates and one for the 154 capture flops.
Its latency balancing (CTS-0033) put two or three delay buffers in front of
the capture flops to match the gated branch::

   [INFO CTS-0033] Balancing latency for clock rx_fclk0
   [INFO CTS-0036]  inserted 3 delay buffers

   10.45   ^ rx_fclk0 (in)
   67.54   ^ _345674_/Y (AO21x1_ASAP7_75t_R)
  158.22   ^ delaybuf_2_rx_fclk0/Y (BUFx12_ASAP7_75t_L)
  262.16   ^ g_lane[0].u_capture.data[49]$_DFF_P_/CLK

With ``-no_insertion_delay`` and the select sized to AO21x2, the capture
flops moved to 102 to 132 ps, but the FIFO entries behind their gates stayed
at 250 to 285 ps and capture-to-FIFO hold missed by 56 to 72 ps. Each lane has
879 clock pins, 725 of them in the FIFO entries. flow/lane_tree.tcl therefore
builds the lane trees itself: the select moves to the middle of the lane's
sinks with one BUFx24 root buffer, six BUFx16f trunk buffers serve bands of
equal sink count, and each entry gate is cloned once for each band as an
ICGx8DC, with the same enable and test enable, next to its flops. The driver
of the select's enable is cloned too, since the shared ``test_mode`` net
reached the select at 1.7 ns of transition and slowed its output. The tree
builder skips all lane nets.

The trials, measured on the r17 placement after reloading each database
(SS, platform clock wire RC, no repair):

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion SS (ps)
     - Capture skew (ps)
     - Input hold SS (ps)
     - Capture-to-FIFO hold SS (ps)
   * - r17 final database
     - 241.3 to 251.9
     - 5.0 to 8.2
     - -111.9 to -135.5
     - 
   * - three trunks by the select, ICGx2 clones of up to 24 flops
     - 205.2 to 233.1
     - 10.4 to 19.2
     - -26.1 to -56.6
     - -18.6 to -24.3
   * - select moved, BUFx24 root, six trunks, ICGx8DC clones, enable driver cloned
     - 160.4 to 167.0
     - 7.1 to 12.8
     - -16.3 to -25.9
     - +23.8 to +28.5
   * - the same with ten trunks
     - 160.8 to 167.1
     - 7.7 to 15.8
     - -17.3 to -27.6
     - +30.0 to +32.7

Ten bands gained nothing, because the root buffer's load grew to 30 fF. The
remaining path to the latest FIFO flop is the port, the select (31.5 ps), the
root (37.5 ps), a trunk (46.9 ps) and a gate clone (37.0 ps), so 120 ps at the
FIFO entries needs one stage less, for example enable flops in place of the
entry gates. That is an RTL change and was not made.

Core tree trials
----------------

The ``core_clk`` trials used the same placement and measured with
scripts/figures.py (SS, platform clock wire RC):

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency SS (ps)
     - Skew SS (ps)
     - Skew FF (ps)
   * - r17 clock tree database
     - 520.1 to 668.6
     - 148.5
     - 135.4
   * - flow settings, select sized to AO21x2
     - 507.8 to 656.4
     - 148.6
     - 135.4
   * - with ``-sink_clustering_levels 1``
     - 506.0 to 654.5
     - 148.5
     - 137.5
   * - with ``-no_obstruction_aware``
     - 519.2 to 605.0
     - 85.8
     - 77.1
   * - the same, tree built on the platform clock wire RC
     - 516.5 to 593.4
     - 76.9
     - 68.6
   * - clusters of 40 within 30 um
     - 502.9 to 591.9
     - 89.0
     - 82.6
   * - clusters of 30 within 20 um
     - 489.8 to 583.0
     - 93.2
     - 71.1

The builder's obstruction handling moved branch buffers around the SRAMs and
left leaf wires of up to 177 ps in the payload channels. Without it the
detailed placer moves those buffers at most 18 um, and skew falls by 60 ps.
Larger clusters overloaded nets in the narrow east strip. The flow now uses
``-no_obstruction_aware`` and keeps the M5 clock wire estimate. The
insertion stays near 600 ps: the port on the north edge, a repair buffer
93 um away and the select take 159 ps before the tree's root, and eight
BUFx12 stages take 39 to 51 ps each. With the far corners about 480 um from
the port, repeated BUFx12 wire alone costs about 430 ps at SS, so 350 ps needs
a cheaper clock wire (a routing rule on upper metal) or a different
distribution, not a builder setting.

Placement
---------

From 3_detailed_place.rpt (slow corner, ideal clocks)::

   tns max -347899.22
   worst slack max -222.36

This is 68 ps worse than r14 on the same RTL. Failing endpoints by unit pair
(scripts/path_groups.tcl), against r14:

.. list-table::
   :header-rows: 1

   * - Units
     - r14 endpoints
     - r14 worst (ps)
     - r19 endpoints
     - r19 worst (ps)
   * - u_hdrq_p -> u_hdrq_p
     - 5
     - -88.8
     - 315
     - -222.4
   * - u_payload -> u_payload
     - 1,235
     - -154.0
     - 847
     - -215.5
   * - u_arb -> u_hdrq_cpl
     - 12
     - -67.3
     - 33
     - -205.8
   * - u_arb -> u_arb
     - 336
     - -90.2
     - 493
     - -203.2
   * - u_arb -> u_hdrq_p
     - 21
     - -41.6
     - 33
     - -181.5
   * - u_front -> u_payload
     - 1,410
     - -114.9
     - 2,234
     - -179.2
   * - u_fab -> u_payload
     - 62
     - -118.7
     - 68
     - -170.1
   * - u_arb -> u_hdrq_np
     - 27
     - -93.1
     - 31
     - -164.0
   * - u_fab -> u_fab
     - 710
     - -77.3
     - 746
     - -148.6
   * - u_payload -> u_fab
     - 11
     - -34.4
     - 45
     - -99.9

The loss sits in the header queues and the arbiter, whose register arrays the
names-keeping synthesis now maps before the memory passes, and in the paths
that pass through them. Its cause is not yet found.

Clock tree stage
----------------

``make cts`` ran for 49:42 on 6 threads (4.8 GB). The tree builder built
``core_clock`` (28,416 sinks) and ``bus_clock`` and skipped the 152 lane
nets. Hold repair then ran on both corners::

   [INFO RSZ-0046] Found 13465 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -37.148 | -35998.141 | u_hdrq_np.u_bank0.u_macro/wd_in[196]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12601 hold buffers.
   worst slack max -251.42
   worst slack min 10.50

The worst hold slack is +10.50 ps against the 15 ps margin. Figures of
4_cts.odb (scripts/figures.py, placement parasitics with the platform clock
wire RC):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r17 clock tree database
     - r19 clock tree database
   * - ``core_clk`` insertion, SS (ps)
     - 350
     - 668.6
     - 599.3
   * - ``core_clk`` skew, SS (ps)
     - 80
     - 148.5
     - 84.6
   * - ``rx_fclkN`` insertion, SS (ps)
     - 120
     - 
     - 161.3 to 169.3
   * - capture skew, SS (ps)
     - 20
     - 
     - 4.9 to 17.0
   * - ``core_clk`` insertion and skew, FF (ps)
     - 350, 80
     - 467.2, 135.4
     - 414.1, 77.5
   * - lane capture hold, SS (ps)
     - 0
     - 
     - +17.2 to +34.0
   * - lane capture hold, FF (ps)
     - 0
     - 
     - +37.7 to +49.8
   * - lane capture setup, SS (ps)
     - 0
     - 
     - +396.5 to +428.4
   * - ``cr_ready`` latest arrival, SS (ps)
     - 800
     - 
     - 1,068.0

Lane capture hold now passes at both corners, through delay that hold repair put on
the lane inputs, and no lane tree counts as balanced to ``core_clk``.
``cr_ready`` leaves later than in r17's routed figure because the core tree
reaches its flop at about 600 ps. The SLVT share is 4.71% of 212,641 cells.

Global route
------------

``do-5_1_grt`` ran for 52:26 on 6 threads (7.6 GB) and ended without
overflow::

   Total         11116268       3451810           31.05%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2421793 um

From 5_global_route.rpt (global route parasitics, both corners)::

   tns max -700271.00
   worst slack max -389.75
   setup violation count 6889
   hold violation count 193
   max slew violation count 514

Without setup repair, the setup misses of the placement grow with the wire
and the tree. Hold keeps 193 misses (TNS -4.04 ns) of the 13,465 that repair
found after the tree. The fast-corner path in the report shows two long
trunk wires in the ``core_clk`` tree, between ``clkbuf_4_1_0`` and
``clkbuf_6_4_0`` (33.5 ps, 101 ps of slew) and from there to
``clkbuf_8_18__f`` (56.1 ps, 170 ps of slew), where the H-tree has no
buffer at the levels between. The slew misses are those of the ``test_mode``
nets (commit 017726c frees ``test_mode`` in the flow so that repair buffers
them). Detailed routing was not started: the next pass takes the r21
synthesis through the tree with setup repair first.
