Run r12: clock tree trials on the r05 placement
===============================================

Five clock trees were built on the placed database of r05 (24,761 flops and
SRAM pins, commit 28e30ed) to find where the ``core_clk`` insertion of about
700 ps comes from and what the tree builder's settings can change. Each trial
was an OpenROAD session at the slow corner that read ``3_place.odb``, ran
flow/pre_cts.tcl and the flow's clock tree command
(``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets`` with
``BUFx12_ASAP7_75t_L``) with the changes in the table, and wrote the tree
without hold repair or legalization. scripts/figures.py (``--only tree
--corners SS``) measured each database. The SRAM clock pins stay off the
tree in these trials, so the SRAM line of the figures fails in all of them.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Leaf buffers, depth
     - ``core_clk`` latency (ps)
     - Skew (ps)
     - ``rx_fclkN`` insertion (ps)
   * - t0
     - none (the flow's settings)
     - 2,120, 8 to 9
     - 519.7 to 708.2
     - 188.5
     - 252.1 to 263.8
   * - t1
     - clusters of 30 sinks within 100 um
     - 763, 7 to 8
     - 502.1 to 741.7
     - 239.6
     - 252.1 to 263.8
   * - t2
     - t1, clock gates ``ICGx3_ASAP7_75t_L`` and clock muxes ``AO21x2``
     - 763, 7 to 8
     - 488.9 to 728.5
     - 239.6
     - 225.4 to 226.7
   * - t3
     - t2 with the flow's clusters, clock muxes moved to their ports
     - 2,116, 8 to 9
     - 503.6 to 713.3
     - 209.7
     - 224.0 to 226.0
   * - t4
     - t3 with buffers 150 um apart
     - 2,116, 3 to 4
     - 470.6 to 849.0
     - 378.4
     - 214.8 to 226.7

A path to a flop of the payload store in t2 shows where the time goes::

   core_clk (in)                       47.9
   _351020_/Y (AO21x2_ASAP7_75t_L)    129.2   (clock mux, after a wire buffer)
   clkbuf_0_core_clock/Y              174.0
   ... six more BUFx12 levels
   clkbuf_leaf_695_core_clock/Y       476.1
   u_payload.cseq_q[13]/CLK           477.1

Each ``BUFx12`` level costs 36 to 60 ps at SS, and the tree has eight of them
above a leaf, so even the earliest flop is reached after about 490 ps. The
latest flops sit behind clock gates, which the builder balances only
coarsely against the free branches. On a lane, the register branch is
delayed by two or three balancing buffers to match the branch through the
``ICGx1`` gate of each FIFO entry.

None of the settings approaches the 350 ps and 80 ps limits. Larger clusters
and longer spans between buffers move skew the wrong way. Stronger gates and
muxes save 13 ps on ``core_clk`` and 30 to 37 ps on the lanes. Moving the
mux to the ``core_clk`` port on the north edge lengthens the trunk from the
edge to the south half and gains nothing. The limits need a different
structure: fewer levels above the leaves (a trunk of strong buffers or a
mesh over the core) for ``core_clk``, and for the lanes a tree without a
clock gate and mux stage between the port and the FIFO flops. No setting
from these trials went into the flow. Not tried: SLVT clock buffers, which
the flow's cell list bars.
