Run r16: logic checks on the r14 netlist
========================================

The sign-off command's logic checks ran on the netlist of commit eaf51a7
before any final database existed. A copy of signoff/rxtl.toml kept outside
the repository named the r14 synthesis netlist and, as the final database,
copies of the r14 floorplan (``2_1_floorplan.odb``) and global placement
(``3_3_place_gp.odb``, chains stitched). Each check ran alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Verdict
     - Time
   * - crossings
     - floorplan, global placement
     - pass, 15 of 15 items, 3,396 crossings under 13 entries
     - 218 s, 254 s
   * - crossings with two entries made wrong on purpose
     - global placement
     - fail, as it must (a synchronizer stage and 148 lane 3 words)
     - 
   * - structure
     - floorplan
     - fail, 3 of 6: 32,079 scan inputs undriven, 16 scan outputs constant
       and 16 scan inputs unread before the chains are stitched
     - 
   * - structure
     - global placement
     - pass, 7 of 7
     - 98 s
   * - size
     - synthesis
     - open: 175,640 cells against 150,000 (196,700 synthesized)
     - 
   * - equiv
     - floorplan, global placement
     - pass, 6 of 6 (``scan_en`` and ``test_mode`` at 0)
     - 155 s, 169 s
   * - rtl
     - floorplan
     - fail, 3 of 6
     - 1,249 s
   * - gatesim
     - synthesis and global placement
     - fail, 0 of 24
     - 1,155 s

The rtl check found 6 outputs (top bits of the ``cr_`` counters), 9,762
register next states and 18 macro inputs unproved, with 390 RTL registers
and 253 netlist registers left without a partner. Most of these are bits of
unpacked arrays, such as ``mem_addr``, ``hash_count`` and ``head_hash``,
whose element names synthesis flattens differently from the RTL reader.
Since equiv of the placed netlist against the synthesized one passes, the
difference lies between synthesis and the RTL, and a naming difference is
the likely cause. Keeping the element names in synthesis and running the
check again will show whether any logic difference is left.

Every gatesim run (synthesized and placed netlist, four starts each) stopped
at the first ``core_clk`` edge, 0.471 ns. The bench checks the header
outputs from its first edge, while the outputs are idle only from the fourth
edge after ``core_rst_n`` falls. The RTL runs hide this and the random
starts of the gate-level runs show it. After the failure the bench also
dereferenced a null handle (tb/rxtl_tb.sv line 561).

The flow's scan swap (flow/scan_swap.tcl) left two flops without scan that
are not synchronizer first stages: ``u_regs.commit_due`` and one unnamed
copy of the AHB transfer state, both of which capture the held
``u_err_log.reg_err``. The netlist has 47 flops without scan, 45 of them
true first stages.

The bench was then changed to start its output checks at the sample after
the fourth edge following ``core_rst_n`` and to stop after a failure before
it touches a missing handle. gatesim on the same two netlists then passed,
24 of 24 items and 96 of 96 runs, in 2,181 s. That run used the bench
before the IDO and NP burst cases of commit 67d841f were merged in. Two
scratch RTL faults, ``cr_ready`` and ``fab_hdr_valid`` one edge late in
reset, fail the new start-up checks.
