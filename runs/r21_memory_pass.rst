Run r21: memory pass of the names-keeping synthesis
===================================================

r19 placed 68 ps worse than r14 on the same RTL. The worst endpoints kept
their logic depth (``u_hdrq_p.ring[0][55]`` 6 levels in both,
``u_arb.issue_hdr[101]`` 7 in both), but the gates and wires on them were
slower. Before placement the whole r19 netlist was 40 to 60 ps slower than
r14's in every unit pair, including the east output and the payload store,
which hold no register arrays.

The cause is the hook of r18 (flow/synth_names.tcl). It ran ``memory_map``
straight after ``proc``, which skipped Yosys's ``memory_share``, the pass
that merges several writes to one word into one write port. Without it the
map put one more mux in front of every word for every write port:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - With port sharing
     - Without
   * - ``rxtl_order_arb``
     - ``$mux``
     - 7,232
     - 14,798
   * - ``rxtl_order_arb``
     - ``$and``
     - 4,095
     - 12,953
   * - ``rxtl_hdr_queue``
     - ``$mux``
     - 13,177
     - 16,885

The hook now runs ``memory -nowiden -nordff``: the full memory pass, without
the widening that renamed flops in r16 and without moving output registers
into read ports. Worst slack in ps without wires, slow corner, of the r14
and r19 netlists (RTL of commit eaf51a7) and of the RTL of commit f6b831b
synthesized with the old and the new hook:

.. list-table::
   :header-rows: 1

   * - Netlist
     - r14
     - r19
     - old hook
     - new hook
   * - whole design
     - 210.1
     - 159.7
     - 157.6
     - 200.5
   * - u_hdrq_p
     - 243.2
     - 211.8
     - 210.2
     - 270.8
   * - u_arb
     - 226.1
     - 188.6
     - 184.5
     - 221.5
   * - u_front -> u_payload
     - 217.5
     - 173.9
     - 158.9
     - 217.5
   * - u_payload
     - 219.4
     - 162.5
     - 173.9
     - 223.0

The cells fell from 192,276 to 190,942 and the area from 45,848.7 to
45,744.8 um2, with 32,269 flops in both and none named ``_NNNNNN_``. The rtl
check passed 7 of 7 items on the new synthesis: 755 of 755 outputs and
32,683 of 32,706 register next states proved, the other 23 (aligner and
ECRC parity bits, limit registers) settled by 64 random runs of 20,000
cycles without a difference, and 2,702 of 2,702 macro inputs. -nofsm was
not the cause: ``u_arb.issue_hdr[101]`` has 7 levels with and without it.

r21 ran ``make place`` on 6 threads with the RTL and flow of commit
ac786a5. From 3_detailed_place.rpt::

   tns max -159804.02
   worst slack max -222.85
   Design area 49196 um^2 55% utilization.

TNS fell by 19% against r20 (-197 ns), but the worst slack rose by 19 ps
(r20: -203.67 ps). Failing endpoints by unit pair (scripts/path_groups.tcl),
2,739 in all against 3,196 in r20:

.. list-table::
   :header-rows: 1

   * - Units
     - r20 endpoints
     - r20 worst (ps)
     - r21 endpoints
     - r21 worst (ps)
   * - u_fab -> u_payload
     - 154
     - -130.2
     - 98
     - -222.8
   * - u_rsync_core -> u_arb
     - 497
     - -203.7
     - 500
     - -210.2
   * - u_rsync_core -> u_hdrq_p
     - 34
     - -141.7
     - 35
     - -195.4
   * - u_fab -> u_fab
     - 1,038
     - -202.8
     - 790
     - -177.6
   * - u_payload -> u_payload
     - 96
     - -89.5
     - 58
     - -146.2
   * - u_front -> u_payload
     - 1,162
     - -116.4
     - 1,080
     - -105.4
   * - u_hdrq_p -> u_hdrq_p
     - 74
     - -113.2
     - 80
     - -70.5

The header queue paths gained as the synthesis promised. The worst path is
now the east output's position sequence into a payload macro address
(``u_fab.pos_seq_q[0]`` to ``u_payload.macro_addr_q[25]``), next the core
reset copy that fans out to the arbiter and the header queues
(``u_rsync_core.g_copies.g_copy[9].copy``). Neither path was changed in
this run; a registered read request and separate reset copies for the
arbiter and each header queue are the candidates.
