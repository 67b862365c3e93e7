Run r03: first bench on the integrated RTL
==========================================

``signoff run signoff/rxtl.toml --only lock,design,bench`` built the
top-level testbench (tb/rxtl_tb.sv) with the whole RTL and ran its twelve
runs. The first attempt failed every run at 36 ns::

   BENCH FAIL: response with no transfer in its data phase (time 35.806 ns, core edge 38)

The bench had been written while the specification still said that ``hclk``
registers answer with no wait state and that ``ahb_hreadyout`` is high in
reset. The specification now gives one wait state for writes to ``hclk``
registers and ``ahb_hreadyout`` low until two cycles after ``hresetn`` rises,
and the bench follows it. The design review of the register unit found that
a same-cycle refusal check from ``ahb_hwdata`` to ``ahb_hresp`` cannot fit the
2 ns input and output budgets of a 4 ns clock.

A later run failed ``test=random +seed=2 +ready=random`` at 2550.5 ns::

   BENCH FAIL: three cycles without a header while a queued TLP may leave

The waiting TLP was an IDO read of ID hash 3 behind an older posted TLP of
hash 0xA. A younger posted TLP of hash 3 was queued, so under rule 5 of the
specification the read is not eligible. The bench's eligibility test looked
only at older posted TLPs and now follows the rule.

.. list-table::
   :header-rows: 1

   * - Run
     - First attempt
     - After the fixes
   * - workload
     - fail at 36 ns
     - pass, ``credit_stall_cycles`` 0
   * - latency
     - fail at 36 ns
     - pass, ``hdr_latency_cycles`` 11
   * - mixes, errors, ordering, regions, lanes, refcases, random seed 1
     - fail at 36 ns
     - pass
   * - regs
     - fail at 36 ns
     - pass
   * - resets
     - fail at 36 ns
     - fail: a well-formed MRd, the fourth start of its beat after two
       malformed TLPs, is lost at 2659.7 ns
   * - random seed 2, random readies
     - fail at 36 ns
     - pass

That run then stopped on the error log, which held a malformed TLP's dwords
by slot from its start with its gap dword as 0, while the bench had packed
the dwords without the gap. The specification now gives the log by dword slot,
and the bench follows it.

The lost TLP in ``test=resets`` is an RTL fault of the receive path, listed in
signoff/pending. Five TLPs can end in one beat (a carried malformed TLP and four
starts, two of them 1-dword malformed TLPs with their gaps), and the aligner
has four result slots, so the fifth result and its payload are dropped. The
fix is a fifth slot through the decoders, the header queues, the credit unit
and the error log. Mutants and coverage were not run, because the bench does not yet
pass every run.
