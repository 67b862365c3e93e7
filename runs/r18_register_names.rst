Run r18: synthesis that keeps register names
============================================

The rtl check of r16 failed on the r14 netlist with 390 RTL registers and
253 netlist registers unpaired, and then 9,762 registers, 6 outputs and 18
macro inputs that differed::

   note: 390 registers of the RTL have no partner: u_hdrq_p.mem_addr[1][4], ...
   note: 253 registers of the final netlist have no partner: _349383_, ...
   fail macros: 18 of 2702 macro inputs differ from the RTL: u_hdrq_p.u_bank1.u_macro/addr_in[0], ...

Two synthesis steps renamed registers. Synth's memory passes padded and
widened the small register arrays before mapping them to flops
(``hash_count``, 16 words of 9 bits, became 2 words of 72, and ``mem_addr``,
2 words of 6 bits, 1 word of 12), so a flop took the element index of
another RTL register. FSM recoding turned five state registers one-hot
(``u_arb.last`` gained a third bit). A failing name pairs the wrong
registers, so their next states differ although the logic is the same.

The fix is in the flow only. flow/synth_names.tcl (the canonicalization
hook) maps every register array to flops while it still has its RTL shape,
and ``SYNTH_ARGS`` gains ``-nofsm``. The RTL is unchanged. The synthesis of
commit 02ac752 with and without the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells in synth_stat.txt
     - 196,713
     - 196,265
   * - cells counted by the size check
     - 175,640 (r14)
     - 175,240
   * - flip-flops
     - 32,126
     - 32,101
   * - flops named ``_NNNNNN_``
     - 12
     - 0
   * - synthesis time, Yosys peak memory
     - 12:40, 870 MB
     - 14:16, 1,214 MB

On the floorplan netlist of the new synthesis, ``signoff run --only rtl``
passed in 1,659 s::

   PASS  rtl          7 of 7 items passed, 1659 s
   note: not a full proof: 17 of 100257 compare points rest on 20000 random
   cycles (u_front.u_aligner.carried_parity, u_front.u_aligner.parity1[0], ...)

The 17 points are aligner and ECRC parity bits, two credit region sizes,
four east output group bits and two limit register bits. ``--only size``
on the same netlist still fails (175,240 against 150,000).

Not run on this netlist: equiv, structure, crossings and gatesim, and no
layout was built from it. The r17 layout uses the synthesis before the
change, so its sign-off still shows the r16 failure.
