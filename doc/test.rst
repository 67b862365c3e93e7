Tests
=====

The block is verified at two levels. The top-level testbench (tb/rxtl_tb.sv
and tb/rxtl_tb_pkg.sv) drives the RTL through its ports only, and is written
from :doc:`interface`. Two scripts then simulate the netlist that the flow
builds. Unit benches in tb/unit/ are not described here.

Top-level testbench
-------------------

The bench models the link layer on the four lanes, the fabric on the east
ports and an AHB-Lite master. Every TLP that the link layer sends is kept on
a scoreboard with the verdict that :doc:`interface` gives it, and every
output is compared with it cycle by cycle. The twelve runs of design.json
make up the sign-off::

   signoff run signoff/rxtl.toml --only lock,design,bench

Each run prints its progress and ends with ``BENCH PASS`` or with one
``BENCH FAIL:`` line that gives the first mismatch, the time and the
``core_clk`` edge. A watchdog stops a run after 60 us of simulated time
(``+watchdog_ns``). The twelve runs together simulate in 15.7 s of wall
time in the sign-off bench of CI on commit b466818 (the sum of Verilator's
walltime lines; ``resets`` 1.6 s).

To run another seed, build the bench with Verilator as the sign-off does and
give the run's plusargs, for example ``+test=ordering +seed=4``.
``+trace`` prints every TLP sent and every header that leaves.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Stimulus
   * - ``workload``
     - mixed classes at line rate, ``FIGURE credit_stall_cycles``
   * - ``latency``
     - every TLP kind alone, ``FIGURE hdr_latency_cycles`` (bound 12)
   * - ``mixes``
     - seven fixed mixes at line rate (a to g), each measured over a window,
       then mix e from its first TLP at five region settings
   * - ``errors``
     - the ECRC example, every drop class alone, in priority pairs, in
       shared beats, five TLP ends in one beat, mixed with good traffic and
       behind a held fabric, and malformed completions carrying more dwords
       than their data credits while completions are queued
   * - ``ordering``
     - each ready input held, relaxed and ID-based ordering, IDO TLPs behind
       two to four writes of their own hash released a few at a time, 16
       groups, bursts of 3-dword reads behind a released NP backlog,
       backlogs, long completions with posted payloads behind them, read
       conflicts between released queues, I/O and configuration requests
       with Attr[2] set behind a held write
   * - ``regions``
     - refused regions below 40 quads, 128-dword TLPs at the smallest P and
       Cpl regions, unequal regions with wraps, aligned tails, macro
       collisions, limit
       writes over queued payload, dense payloads, payload backlogs,
       dropped NP payloads across the NP region end over queued payload
   * - ``resets``
     - core, lane and ``hresetn`` resets alone and together, held lane
       resets, a reset swept over a beat crossing and over register
       accesses, a core reset with all 16 ordering runs of NP and Cpl in
       use followed by an NP and a Cpl behind a held write, and ``hresetn``
       swept over the limit fetch with a new set of limits in every round
   * - ``lanes``
     - lanes 1.0 ns apart at line rate, lanes held back by whole words, a
       forced overflow, a lane reset at every FIFO pointer value, a beat
       split by the end of a restart with each lane late in turn, and a lane
       reset that ends inside a beat with each lane in turn
   * - ``regs``
     - register map, refusals, wait states, the first access after
       ``hresetn`` with the bus HREADY high, counter saturation
   * - ``random``
     - random traffic with errors, pauses and a lane reset (seed 1), and with
       random ready inputs (seed 2)
   * - ``refcases``
     - the TLPs of tests/cases/ref_tlps.hex with the reference model's
       verdicts

Checks
~~~~~~

Once the core reset has acted, these checks run in every cycle of every run:

* Headers leave in an order that rules 1 to 4 allow, with the expected class,
  and never four or more cycles after their ready input was sampled low.
* Rule 5: no three cycles in a row without a header while a queued TLP is
  eligible and its ready input is high.
* Payload quads, ``qstart``, ``qend`` and ``dwend`` match the payloads of the
  headers already seen, in header order, and every output is zero when it is
  not valid.
* At most 16 headers are ahead of the payload stream. A header counts as
  ahead from the cycle it appears until the last quad of its payload has
  left.
* The IDO exceptions of rules 2 and 3 apply to memory reads and Cpl TLPs
  only, because Attr[2] is reserved on I/O and configuration requests.
* The credit counters are sampled at random times in each ``rx_fclk``
  period. Each must move by at most one code per cycle and must never have
  returned more credits than have been freed.
* When ``cr_ready`` rises, no payload quad is still owed and every counter
  equals its loaded limit. A TLP sent before ``cr_ready`` fell must not leave
  after it rises.

The link-layer model clears its consumed credits whenever ``cr_ready``
falls, even for a fall shorter than a link cycle, and sends only what the
counters allow. A random TLP may need up to the whole region of its class
in data credits. Error counters, the error log and the returned credits are
checked at the end of each part of a run.

No register of the block has a defined value before the core reset has
acted, so a netlist can start with any value on its outputs. ``core_rst_n``
is low from time zero, and the checks start with the sample at the fifth
``core_clk`` edge, which sees the outputs as the fourth edge left them. Until
that sample the bench also ignores ``cr_ready``, and the link-layer model
treats it as low. A later core reset leaves the outputs defined, so the
checks go on through it. At its fourth edge the scoreboard is emptied, and
from the next sample any header or payload quad fails, as does ``cr_ready``
high while ``core_rst_n`` is low.

Directed cases
~~~~~~~~~~~~~~

The cases of :doc:`design_review` rows 11 to 15 are checked as follows. The
results are for the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 16 50 28

   * - Row
     - Run
     - Stimulus and check
     - Result
   * - 11
     - ``mixes``, mix d
     - one 128-dword write and seven reads, 3-dword headers, no ECRC, two gap
       dwords per TLP (19.0 and 2.0 on average are checked), 11.16 core
       cycles of link time per group. Over the 1200 ns window the east ports
       must deliver what the link sent to within 40 TLPs and 320 quads, with
       no credit stall.
     - pass, backlog -3 TLPs
   * - 12
     - ``mixes``, mix e
     - 17-dword posted writes and completions in turn, 22 link dwords each,
       regions 984/40/1024, P pointer at quad 0 and Cpl pointer at quad 1026
       (checked before the mix starts), same window check
     - pass, backlog 0 TLPs and 16 quads
   * - 13
     - ``resets``
     - a lane reset at a time (lane 2 first) while IDO reads stream past held
       writes, until the reads lost in flight exceed 256 (14 resets and 268
       reads lost on the RTL of commit 2ffe5d1). ``cr_ready`` must stay low while the writes are held. Then 256
       reads must go out on the NP header credits and the 257th wait, after
       the lane resets and again after a core reset.
     - pass
   * - 14
     - ``regions``
     - new header limits and regions written while payload of every class is
       queued. The counters must not move and the payload must leave
       unchanged. The limits are read back after a core reset, and load at
       the next lane restart and core restart, checked as ``cr_ready`` rises.
     - pass
   * - 15
     - ``lanes``
     - one lane held back by one or two words: 2.0, 2.5 and 3.0 ns behind
       lane 0 at line rate. A restart must come with ``ERR_OVERFLOW`` set,
       and no restart with ``ERR_OVERFLOW`` at 0, and every TLP that leaves
       must match. With the lanes 1.0 ns apart there must be no restart.
     - pass. At 2.0 ns no word is overwritten and no restart occurs. At 2.5
       and 3.0 ns the overflow is counted once and the block restarts.

Note that a lane word is read by the third ``core_clk`` edge after the last
write of its beat, at most 2.82 ns, so 2.0 ns of lane phase still leaves
0.18 ns before a FIFO of depth 5 overwrites the entry. The bench can see an
overwrite only through the data, so the 2.0 ns case shows that no beat
leaves corrupted, not that the lap check works. The 2.5 and 3.0 ns cases and
the forced overflow of 10 words show the lap and pointer checks.

Receive path cases
~~~~~~~~~~~~~~~~~~

Each of these parts fails on the RTL of commit 98b659b with the message
given and passes on the RTL of commit 8f815f5. ``+part=NAME`` runs a part
alone.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run, part
     - Stimulus and check
     - Failure on commit 98b659b
   * - ``errors``, ``ecrc``
     - MRd 0x00008001 0x0100000F 0x00001000 with the PCIe digest 0xFC158C8B
       must leave with ``ERR_ECRC`` at 0. The same MRd at 0x00002000 with
       the digest in CRC-32/BZIP2 order (0x0240C897) must be dropped, and
       ``ERR_ECRC`` then reads 1.
     - 255.8 ns, the MRd with the PCIe digest dropped
   * - ``regs``, ``first_ahb``
     - ``hresetn`` is low for 20 ns and rises early or late between two
       ``hclk`` edges. The bus HREADY stays high up to the address phase at
       the second edge after the release. A read of ``HDR_LIMIT_P`` must
       return 256, and writes of 77 to ``HDR_LIMIT_NP`` and 128 to
       ``REGION_NP`` must read back.
     - 468.9 ns, the first read returned 0
   * - ``resets``, ``fetch``
     - each of 20 rounds loads a set of limits of its own with a lane reset,
       programs another set and waits 250 ns, then resets a lane for 10 ns
       with ``hresetn`` low for 100 ns from 6 to 25 ns after ``rx_rstN_n``
       falls (1 ns steps). Every second round loads its first set twice, so
       that the fetch toggle is found at both values. The restart must load
       the defaults or the set programmed last, and ``cr_ready`` may rise
       while ``hresetn`` is low only with the set programmed last, since a
       fetch answered before the reset acted cannot be recalled.
     - 18,454.3 ns (with the ECRC mend alone), ``cr_ready`` rose with
       ``hresetn`` low and the previous restart's limits loaded
   * - ``errors``, ``overrun``
     - regions 1936 and 48 (a Cpl region of 64 quads), ``fab_ready_cpl``
       low. CplD A (Length 128) and B (Length 64) wait, then a CplD C of
       Length 4 comes with 200 payload dwords, with 300 gap dwords inside,
       or with no end mark followed by 40 ns of gap beats and an MRd, and
       last a Cpl with 200 extra dwords. C must be dropped as malformed and
       A and B must leave with every payload dword intact.
     - 357.5 ns, quad 0 of A held C's extra dwords
   * - ``lanes``, ``split``
     - the link model stops and the part drives the lanes. For each lane in
       turn as the late one (0.98 ns behind the first), a CplD of Length
       128 sent one beat at a time is cut by a 10 ns lane reset and goes on
       while ``cr_ready`` is low, with a beat aimed so that only the late
       lane's word arrives less than two core cycles before ``cr_ready``
       rises. The cut TLP must neither leave nor be counted, an MRd in the
       late lane alone must leave within 12 cycles, and random traffic
       follows.
     - 460.3 ns, the MRd did not leave, so the late lane kept a word of the
       split beat
   * - ``ordering``, ``ido_io``
     - ``fab_ready_p`` low, an MWr of ID hash 3, then an MRd with IDO and
       hash 9, which must pass, and an IORd, IOWr, CfgRd0 and CfgWr0 with
       Attr[2] set and hash 9, each of which must wait for the MWr.
     - 129.5 ns, the IORd left before the MWr

The ``split`` part aims its beat from the clock phases, which repeat every
16 ns at the sign-off period of 0.94117 ns. At another ``+period_ns`` it may
run out of its eight attempts per lane and fail its set-up check. The
overflow restart with a beat in flight is covered by the lane unit bench
(tb/unit/lane_tb.sv) only.

Lane reset and region step cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these parts fails on the RTL of commit e47052c with the message
given and passes on the RTL of commit 2ffe5d1, which ends the split state
after eight matched cycles and sets the regions in steps of eight quads.
The time in brackets is that of the whole run.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run, part
     - Stimulus and check
     - Failure on commit e47052c
   * - ``lanes``, ``reset_edge``
     - for each lane in turn, that lane runs 0.98 to 1.0 ns ahead of the
       other three. The link model stops and the part drives the lanes with
       a CplD of Length 128, one beat at a time, cut by a 10 ns reset of the
       lane. Beat X is launched so that the lane's word reaches its capture
       flop on the last edge of the lane's synchronized reset and is
       dropped, while the other three words are captured. The part picks a
       beat whose other words show three core edges after the core sees the
       lane leave reset (see below). Two more beats of the CplD follow, five and ten link cycles
       after X, while ``cr_ready`` is low. Once ``cr_ready`` has risen, 24
       short TLPs of every class with IDO and RO clear must leave in order
       and intact, no counter may return a credit that was not freed, and
       the cut CplD must neither leave nor be counted.
     - 272.1 ns (10,312.5 ns), ``header counter 2 returned 1 credits, only 0
       freed``: with lane 3 reset, a Cpl header credit came back with no Cpl
       header out and no TLP dropped. Each lane reset alone fails at the
       same time, on counter 0 for lanes 0 and 1 and on counter 1 for lane 2.
   * - ``mixes``, ``region_rate``
     - regions written as 988/36, 1024/60, 984/40, 1000/64 and 1024/72 and
       loaded by a lane reset, then one 8-dword CplD that moves the Cpl
       pointer on by two quads. Then 2,000 TLPs of mix e (17-dword MWr and
       CplD in turn, 3-dword headers, no ECRC, two gap dwords after each)
       at one beat per link cycle with every ready input high. The link must
       never wait for credits, and at most 24 TLPs may be sent and not yet
       out. The count includes the TLPs on the lanes and in the receive
       path, and settles at 11 to 21 with regions in steps of eight quads.
       After each stream the registers must read as the Register map gives
       (988 reads 984, 60 reads 56, and a write of 36 is refused).
     - 1,933.5 ns (11,487.2 ns), ``regions 988/36/1024 written as 988/36: 25
       TLPs queued after 1258, 12 P and 13 Cpl, the east ports fall behind
       the link``
   * - ``regions``, ``min_region``
     - region writes of 36 and 39 quads to either register, and writes that
       leave the Cpl region at 32 (``REGION_P`` of 1952 and 1959,
       ``REGION_NP`` of 992), get ERROR and change nothing. With
       ``REGION_P`` at 40, and with a Cpl region of 40, TLPs of 1, 32, 2 and
       32 quads are sent one at a time after a lane reset, and each must
       leave within 1 us.
     - 118.7 ns, the same in the whole run, ``REGION_P of 36: write of 36
       to 020 got OKAY, a region below 40 quads must be refused``

The ``regs`` run checks the same steps and minimum through the register
map and fails on commit e47052c at 1,448.9 ns with ``REGION_P low bits (020)
reads 0000006c, expected 00000068``. The register unit bench
(tb/unit/regs_tb.sv) fails there first at 332.0 ns, where a write of 517 to
``REGION_P`` reads back 516.

The ``reset_edge`` part picks its beat from the clock phases, like
``split``. At the sign-off period the other words show three core edges
late when the first core edge after the lane's reset flop falls comes
within 0.096 ns of that fall, and the part picks among 48 lane edges the one
nearest the middle of that window. It fails its set-up check when the best
edge is within 0.015 ns of either end.

Self-tests of the bench
~~~~~~~~~~~~~~~~~~~~~~~

Some plusargs exist only to show that a check fails on a bad design or a bad
fabric:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Plusargs
     - Result
   * - ``+test=mixes +throttle_pct=43 +throttle_mix=d``
     - the ready inputs are low 43 cycles in 100, which leaves the east side
       about 80% of mix d, as a block of 14 beats per group would. FAIL,
       ``mix d: the east ports fell behind the link by 176 TLPs`` with no
       credit stall
   * - ``+test=mixes +throttle_pct=50 +throttle_mix=e``
     - FAIL, behind by 323 TLPs with no credit stall
   * - ``+test=ordering +part=long_cpl``
     - runs only the long-completion part (``+part=ido`` and
       ``+part=np_burst`` run the IDO cases and the NP bursts alone)
   * - ``+test=regions +part=np_ends``
     - runs only the dropped NP payloads at the NP region end
   * - ``+ahead_limit=N``
     - raises the bound of headers ahead, to see what a design that breaks
       it does next

With the east output of commit ac21f5f, whose room flag let a 17th TLP with
payload issue, ``+test=ordering +part=long_cpl`` fails at 218.1 ns with
``17 headers ahead of the payload stream (16 with no quad out yet)``. With
``+ahead_limit=100`` the same part fails at 1419.1 ns on the flags of the
last quad of a 31-quad completion.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The sign-off mutant draw changes the synthesized RTL one term at a time. The
IDO count case and the NP region end case were added for two mutants of
that draw, and the core reset over 16 groups for a lost reset found outside
it, none of which the bench caught before:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Result
   * - ``rxtl_order_arb.sv:210``, bit 1 of the queued P count of hash 10
       inverted
     - caught in ``ordering`` at 13,209 ns: an IDO read of hash 10 behind
       three held writes of hash 10 leaves while one of them is still
       queued. The count goes wrong in either direction, so the case also
       checks that IDO reads of that hash pass a held write of another hash
       once the writes of their own hash have left.
   * - ``rxtl_payload_store.sv:148``, NP region size bit 2 inverted in the
       slice 2 term of the next write's landing
     - caught in ``regions`` at 35,086.2 ns (``+part=np_ends`` at 710.7 ns)
       on the RTL of commit 2ffe5d1, with the term inverted by hand: a
       one-quad NP write queued in the 40-quad NP region leaves with other
       data. Regions now come in steps of eight quads, so size bit 2 is
       always 0, and the mutant puts a slice 2 quad that lands past the NP
       region end into the other bank. Accepted NP writes never bring
       four quads in a cycle, but a long malformed NP write does, and the
       fill of the case keeps the early quads of the region queued. It
       leaves the drop only its own credits plus up to three quads, so a
       correct store never writes over queued payload, and the link pauses
       inside the drop so that its quads are written before its verdict.
   * - ``rxtl_order_arb.sv:496``, the reset of ``run_valid`` lost (the
       valid bits of the NP and Cpl ordering runs keep their values through
       a core reset)
     - caught in ``resets`` at 17,967.2 ns on the RTL of commit 2ffe5d1,
       with the line removed by hand: after a core reset taken with all 16
       runs of each class in use, an I/O read that arrives behind a held
       write leaves before it. With ``+seed=2`` to ``5`` and ``7`` the same
       case catches it (``+seed=6`` fails earlier on the correct RTL, see
       Limits of the bench). The bench starts every register at zero, so
       only a reset that finds runs in use shows the mutant. After it the
       first arrival opens slot 0, whose stale valid bit sends the head test
       to the slot's old barrier (0, which passes any count of P entries)
       for the cycle before the new barrier is loaded.

Three other mutants of that draw survive, and no bench case kills them. The
line numbers are those of the RTL at commit 78da38f. Reading the RTL
suggests that no output can see them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output should see it
   * - ``rxtl_payload_store.sv:526``, ``region_load`` stuck at 1 in the
       load of ``base_q`` (region bases loaded in every cycle)
     - The bases are read only for a payload write. They follow limits that
       the core captures at the end of the limit fetch, and the store loads
       them two cycles later, so the mutant differs only in those two cycles
       and from a core reset to the first load. No payload is written then,
       because the block takes no beat during a restart and the fetch waits
       for empty queues. A limit written over AHB reaches the core only at
       the fetch.
   * - ``rxtl_hdr_queue.sv:200``, NP queue, ``ready_a[1]`` inverted in
       ``plan_a[1]``
     - The term is selected only when the queue has no entry in its macros
       and staging hands one entry to the head ring with the write pointer
       odd, and it matters only when a write is forced, which then needs 10
       entries in staging and arriving. Every macro write leaves the write
       pointer even, and it becomes odd only when staging holds at most one
       entry. With at most four arrivals a cycle, staging then holds at most
       8 entries at the next take.
   * - ``rxtl_fab_out.sv:415``, ``issue_payload`` stuck at 1 in the write
       of ``order_quads_q`` (order count written in every cycle)
     - The extra writes go to the slot after the youngest entry of the data
       order FIFO. That slot is free, or, with 16 entries, it holds the
       entry whose payload is being sent, whose count has already been read
       and is not read again. The miter below proves it.

Mutant proofs
~~~~~~~~~~~~~

``tests/mutant_proof.py`` (``make mutant-proofs``, outside CI) builds a miter
of a unit against its mutant and proves it with SymbiYosys. The mutant is
made from the unit's current RTL by a patch that finds its term by a regular
expression, so line numbers do not matter. The patch must match exactly
once, and the run stops with a setup error when it does not. The miters are
in ``tests/cases/miter_<unit>.sv``. Each instantiates the unit and its
mutant with their real parameters on the same inputs, starts both from the
same power-up state with the reset applied, and asserts that every output,
every macro command (address and write data only with their enables) and
every register is equal. The script finds the registers in the RTL, and a
mutant can exempt a register whose unread part may differ
(``order_quads_q``, which is then compared only behind the head of the
FIFO). The SRAM macros are cut out (``tests/cases/fakeram_stub.sv``), and
the mutant's read data is tied to the original's and left free, so the
proof holds for any memory contents.

A proof has three steps, all on the same miter model that SymbiYosys
builds:

#. The invariants of the original unit that the miter needs are proven
   (task ``invariants``), with ``abc pdr``, or by k-induction at depth 2
   (``smtbmc yices``) for the east output.
#. Induction with the two copies' signals in correspondence: ABC's ``scorr``
   proves by induction, under the miter's assumptions in every frame, which
   signals of the two copies are equal and merges them (``scorr -c -m -F
   1`` on ``design_aiger.aig`` of task ``model``). The miter is proven when
   every assert output of the reduced model is the constant 0.
#. If the induction does not prove it, ``abc pdr`` runs on the miter (task
   ``miter``), which finds a counterexample for a mutant that reaches an
   output. A bad input skips the first step.

For the east output a bounded search (task ``search``, ``smtbmc yices``)
comes before ``abc pdr``, because the shortest counterexample of its bad
input is 19 cycles long and ``abc pdr`` finds none within 1800 s. The search
reads the miter with ``SEARCH`` defined, which keeps only the output
assertions and narrows the inputs (no slot written in the store, no region
load). A trace it finds is therefore also a trace of the whole miter. It
checks steps 18 and 19 only. Step 18 is the first in which a 16th TLP with
payload can be in issue (reset in step 0, ``room_q`` low in step 1, the
first grant in step 3 and at most one a cycle), and a check at an earlier
step would have to prove the outputs equal there, which neither
``smtbmc yices`` nor ``abc bmc3`` finished at step 17 in 8 minutes. A search
that finds no counterexample proves nothing, and ``abc pdr`` follows.

The miters assume what the first step proves. The inputs obey the interface
rules of :doc:`units`, written as assumptions:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - Input assumptions
     - Invariants of the original
   * - ``rxtl_hdr_queue``
     - ``push_count`` is the number of bits set in ``push``, and ``pop``
       only with ``head_valid``
     - with no entry in the macros (``from_macro`` low), a staging take of
       one entry (``take_stage[1]``) never comes with ``force_a[1]`` high
   * - ``rxtl_fab_out``
     - ``issue_valid`` only in a cycle after one out of reset with
       ``issue_room`` high, as ``rxtl_order_arb`` registers its grant, and
       then an ``issue_class`` below 3 (the one-hot grant encoded)
     - ``ahead_q`` equals the entries of the data order FIFO plus the last
       quads held in the window, and is at most 16. ``room_q``, ``spare_q``
       and ``issue_room`` of the cycle before (out of reset) imply fewer
       than 16, 15 and 16. ``order_next_q`` is one ahead of
       ``order_assign_q``. Every queued entry has a nonzero quad count and a
       class below 3, and ``remain_q`` is nonzero while the FIFO holds an
       entry. ``head_q`` is below 6, ``closed_q`` at most 6, and ``lane_q``
       is zero when it is 6. The positions of the open group from
       ``lane_q`` up and of the groups after it are empty, and a position
       that is not empty has a class below 3. A read in ``flight1_q``,
       ``flight2_q`` or ``land_q`` is for a position in state 2 (read
       issued), and no position has two
   * - ``rxtl_payload_store``
     - no quad arrives (``pay_count`` zero) from a core reset, and from any
       change of ``region_base``, until the next ``region_load``
     - none of the unit alone. On the miter, the two copies' bases agree,
       and equal the previous ``region_base``, whenever they are not stale
       in that sense

A run ends with ``mutant_proof: N passed, N failed``, where a pass is a
proven mutant (invariants and miter), or a bad input that the induction does
not prove and the search or ``abc pdr`` refutes. A timeout, an undecided engine or a setup
error is a failure. The bad inputs are mutants that reach an output:
``ready_a[0]`` inverted in the header queue, ``issue_room`` without its
``issue_payload`` term in the east output (the room flag of commit ac21f5f),
and the region sizes loaded in every cycle in the payload store.

Results on the RTL of commit 78da38f for the header queue and the payload
store, and of commit b344a4d for the east output (``rxtl_fab_out.sv`` is the
same in both), one thread per proof (the base case of the k-induction runs
beside its step for the first few seconds). ``make mutant-proofs`` then ran
all six on commit 3f33968 and ended ``mutant_proof: 6 passed, 0 failed``
(header queue 144 s and 331 s, east output 945 s and 685 s, payload store
781 s and 2,087 s, the times longer than below because a detailed route had
the other cores). After commit 74ecf67 changed the east output's read
pointers, its two cases ran again on commit 45e8cfe and passed (proof
403 s, counterexample 387 s), beside another detailed route:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Mutant
     - Result
     - Tool output
   * - header queue, ``ready_a[1]`` inverted
     - proven equivalent, 105 s
     - invariants ``engine_0 (abc pdr) returned PASS``. Induction
       ``lat = 4766 and = 78711`` before ``scorr``, ``lat = 0 and = 0``
       after, ``16 assert outputs, 16 of them constant 0``
   * - header queue, ``ready_a[0]`` inverted (bad input)
     - counterexample, as it must, 276 s
     - induction ``lat = 3638 and = 52825`` after ``scorr``, ``16 assert
       outputs, 0 of them constant 0``, then ``failed assertion ...
       miter_hdr_queue.sv:81.7-81.49 step 6`` (``mem_ce``) and others
   * - east output, order count written in every cycle
     - proven equivalent, 703 s
     - invariants ``successful proof by k-induction``, ``DONE (PASS,
       rc=0)`` in 213 s. Induction ``lat = 9123 and = 145357`` before
       ``scorr``, ``lat = 0 and = 0`` after, ``28 assert outputs, 28 of
       them constant 0``
   * - east output, ``issue_room`` without ``issue_payload`` (bad input)
     - counterexample, as it must, 622 s
     - induction ``lat = 626 and = 14614`` after ``scorr``, ``28 assert
       outputs, 0 of them constant 0``, then search ``failed assertion ...
       miter_fab_out.sv:192.5-192.45 step 18`` (``issue_room``, with 15
       TLPs ahead and a 16th with payload in issue)
   * - payload store, region bases loaded in every cycle
     - proven equivalent under the input assumption, 752 s of ``scorr``
     - invariants ``engine_0 (abc pdr) returned PASS``. Induction
       ``lat =10474 and = 194998`` before ``scorr``, ``lat = 0 and = 0``
       after, all 37 assert outputs constant 0. A first run with a 600 s
       limit ended undecided, and the script's default limit is 1800 s
   * - payload store, region sizes loaded in every cycle (bad input)
     - counterexample, as it must, 676 s
     - ``scorr timed out after 420 s``, then ``failed assertion ...
       miter_payload_store.sv:91.5-91.45 step 10`` (``write_plan``) and
       others

The invariant of the header queue settles the question of ``force_a[1]``.
The term reaches the queue's state only through ``plan_a[1]`` and
``plan_b[1]``, which count only under ``take_stage[1]`` with ``from_macro``
low, and the invariant proves that ``force_a[1]`` is then always low. It is
therefore dead logic in every queue (all three share the module), given the
two input assumptions. The miter then proves the ``ready_a[1]`` mutant
equivalent to the queue.

The east output mutant is proven equivalent to the unit. Its invariants
hold by k-induction at depth 2, once the window and the reads in flight are
tied to ``state_q``. Without that the induction step starts from a state
that no run reaches, in which a read lands on a position that holds no
quad. ``abc pdr`` does not decide the same set: it proved 183 of the 186
assertions and then stopped at its 1200 s limit (``DONE (TIMEOUT, rc=8)``),
which is why this unit uses ``smtbmc yices``.

Three faults in the earlier miter of this unit were found on the way. None
of them is in the RTL:

* The place of an order FIFO slot behind the head was written as
  ``5'(4'(i) - order_assign_q[3:0])``. A cast sizes its operand like an
  assignment, so the subtraction was done in 5 bits and a queued slot below
  ``order_assign_q[3:0]`` never counted as queued. Neither the nonzero-count
  invariant nor the register comparison covered those slots. The place is
  now a 4-bit signal.
* With 16 entries the mutant writes the head slot, and the comparison
  included it. The head count is read only before the entry reaches the
  head (as ``quads_b`` or ``quads_c``), so the comparison now skips the
  head.
* The RTL reads out of range where the value is unused or the state
  cannot be reached after a reset (``state_q[4*head_q + l]`` with ``head_q``
  at 6 or 7, ``read_ptr_q[3]``, and ``slot_unwritten`` for class 3). The
  tool leaves each such X free, and different in the two copies, so from
  an arbitrary power-up state the outputs differed in the first cycle. Task
  ``model`` failed at step 0 on ``read_request``, the assertion on which the
  earlier bad-input run failed too, so that run did not show that the miter
  sees the room flag. The miter now assumes the invariants in the first
  cycle as well. This is an assumption on the power-up state, not an input
  rule. The reset clears every control register in that cycle, and a
  register without reset is used only where it has been written since.

The payload store mutant is proven equivalent only under its input
assumption, which is the restart rule of the block: the bases change only
in the limit fetch of a restart, the store loads them two cycles later, and
no beat is taken in between. That rule was not proven here. Proving it needs
the credit unit, the beat merge and the receive path together, since the
quads in flight in the receive path when a restart starts must be gone
before the fetch completes.

Limits of the bench
~~~~~~~~~~~~~~~~~~~

* The lanes differ in phase only by their clock offsets (up to 1.05 ns) and
  by whole words of hold. A skew between 1.0 and 2.0 ns other than the
  offsets, or a skew that changes while a beat is in flight, is not driven.
* Payload rate is judged through the window backlog at line rate, and for
  mix e through the count of TLPs sent and not yet out. A design that is
  slower by less than about 5% in some corner, or whose write order between
  classes on one macro changes, is not seen.
* The ``region_rate`` part sends 2,000 TLPs per setting. In runs of
  12,000 TLPs of mix e at the reset regions (1024/64) with seeds 1 to 6,
  the count of TLPs not yet out rose slowly to about 95 in one seed on each
  RTL (seed 1 on commit 2ffe5d1, seed 3 on commit e47052c), with no credit
  wait, and stayed at 11 to 21 in the others. A longer run with the same
  bound would fail there.
* ``+test=resets`` fails at ``+seed=6``, ``15`` and ``27`` (3 of the 30
  seeds 2 to 31) with ``link could not send 6 TLPs``: a malformed TLP of
  the NP class asks for nearly the whole 64-quad NP region in data credits,
  and the counter, which returns credits in steps of four quads, stays one
  to three credits short (README, What is open). The sign-off runs use the
  default seed, which passes.
* The outputs are not checked in the first four ``core_clk`` cycles of a
  run.
* TLPs sent within 8 ns (14 ns for a lane overflow) before a restart are
  optional. They may be lost, and are only checked if they leave.
* The long-completion case reproduces the room flag fault of ac21f5f on its
  timing. A change of the pick or payload timing can move it off the fault
  again, so keep the bound check, which is independent of the stimulus.
* Accepted NP writes carry one dword, so at most three NP quads arrive in a
  beat. Four or more NP quads in a beat come only from dropped NP writes,
  and a store fault there is seen only where it lands on queued payload.
  The NP region end case places the drops for that, at 1 to 4 quads before
  the end and from every dword of a beat. It does not do the same for P and
  Cpl drops.

Netlist runs
~~~~~~~~~~~~

The sign-off's gatesim check runs the same twelve runs on the synthesized
netlist and on the placed netlist, each from three random start states and
from all ones::

   signoff run signoff/rxtl.toml --only gatesim

.. list-table::
   :header-rows: 1

   * - Netlists
     - Result
     - Time at two threads
   * - synthesized, and global placement with scan (``3_3_place_gp.odb``)
     - PASS, 96 of 96 runs
     - 2,181 s, builds included

Gate-level tests
----------------

Two scripts simulate the netlist that the flow builds: a scan shift in
``shift`` mode (``scripts/scan_shift.py``) and a four-state reset in ``func``
mode (``scripts/four_state.py``). Both take a database (``.odb``) or a
structural netlist (``.v``) as their argument, and by default read the final
database ``build/rxtl/results/asap7/rxtl/base/6_final.odb``. A database is
first written out as Verilog by OpenROAD, without its tap, filler and decap
cells.

The kit cells are simulated from models that Yosys writes from the ASAP7
Liberty files at run time (``read_liberty`` without ``-lib``, so that each
cell keeps its function, then ``write_verilog``). The Liberty files describe
the clock gates by a statetable, which ``read_liberty`` skips, so
``ICGx1_ASAP7_75t_R`` comes from ``tb/models``, as do the two SRAM macros.
A netlist cell that has no model stops the run.

Each script prints its progress and ends with one line that starts with
``scan_shift:`` or ``four_state:`` and holds ``PASS`` or ``FAIL``. The exit
status is 0 on a pass, 1 when the netlist fails the check, and 2 when the
check cannot run: a missing file or tool, a netlist construct that the reader
does not know, a build error, a time-out or a simulation that stops before
its summary. Builds and logs go to the folder given by ``--work``.

Scan shift
~~~~~~~~~~

Run the test on the final database, or name another one::

   python3 scripts/scan_shift.py
   python3 scripts/scan_shift.py build/rxtl/results/asap7/rxtl/base/3_place.odb --work build/scan_shift

The script first traces each of the 16 chains through the netlist. From
``scan_in[i]`` it follows the net through buffers and inverters (cells whose
model is ``Y = A`` or ``Y = ~A``) and through ``assign`` statements to the
next scan load, which must be exactly one SI pin of a scan flop or the port
``scan_out[i]``. From a scan flop it goes on from the net on its output pin.
Every net on a chain must have exactly one driver, a chain must not loop, and
every scan flop of the netlist must be on a chain. The length of a chain is
its number of flops, and its parity counts the inverting steps: each ``QN``
output of an ``SDFHx*`` flop and each inverter.

The netlist is then built with Verilator (``--binary --timing``) and
shifted. ``test_mode`` and ``scan_en`` are 1 from the start, so every clock
mux selects ``scan_clk`` (10 ns) and every clock gate passes it. The resets
are low for the first four ``scan_clk`` cycles and then held high, and the
functional clocks and inputs stay at 0. Each chain receives its own
pseudo-random stream of (longest chain + 16) bits. A ``scan_out`` bit is
compared with the bit that entered its chain as many cycles before as the
chain is long, inverted when the parity is odd, from the first cycle at
which that bit can have arrived. The test passes when no bit differs, no
compared bit is unknown, and the bench compared exactly the number of bits
that the chain lengths give.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Use
   * - ``--work``
     - ``build/scan_shift``
     - build folder, kept between runs
   * - ``--simulator``
     - ``verilator``
     - ``icarus`` runs the same bench four-state
   * - ``--seed``
     - 7
     - seed of the random start state under Verilator
   * - ``--inject``
     - none
     - ``break`` ties the SI pin of the middle flop of one chain low,
       ``se-low`` ties its SE pin low
   * - ``--chain``
     - 5
     - chain that ``--inject`` damages
   * - ``--timeout``
     - 7200 s
     - limit for the build and for the run, each

The Verilator build is reused while the netlist, the models, the bench and
the options stay the same.

The test does not check the following:

* Capture. ``scan_en`` never falls, so the path from D through the scan mux
  is not exercised.
* Timing. The simulation has zero delay, so shift hold and the clock skew
  between chains are left to static timing in the ``shift`` mode.
* Unknown values under Verilator, which is two-state. Flops start at random
  values instead (``--seed``), so a chain that depends on its start state
  shows as a mismatch. The trace stops on an undriven or multiply driven
  net on a chain. ``--simulator icarus`` compares the same streams
  four-state, and fails on any unknown compared bit, at a much longer run
  time.
* Long patterns on the longest chains. Only 17 or 18 bits beyond the chain
  length come out of them, although each of those bits has passed every
  flop of its chain.
* Chain order and balance. Two flops swapped within a chain, or flops moved
  between chains, leave the ports' behaviour unchanged, and the lengths are
  reported but not compared with the stitch plan.

Four-state reset
~~~~~~~~~~~~~~~~

Run the test on the final database, or name another one::

   python3 scripts/four_state.py
   python3 scripts/four_state.py build/rxtl/results/asap7/rxtl/base/3_place.odb --work build/four_state

The netlist is simulated by Icarus Verilog (``-g2012``), which is
four-state. Every flop, latch and SRAM word starts unknown (X), because
nothing in the cell models or the SRAM models initializes it. ``test_mode``
and ``scan_en`` are 0. All clocks run from time 0 and each reset is held low
from time 0 for exactly its minimum length from :doc:`interface`:

.. list-table::
   :header-rows: 1

   * - Reset
     - Low for
     - Clocks running
   * - ``core_rst_n``
     - 20 ns
     - all
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - 10 ns
     - all
   * - ``hresetn``
     - 20 ns
     - all

After the last release the bench samples the outputs on each falling edge of
``core_clk`` for 400 cycles (``--cycles``) while the AHB port is idle
(``ahb_hsel`` and ``ahb_htrans`` 0, ``ahb_hready`` 1), no lane is valid and
every ``fab_ready_*`` input is 1.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
     - Reason
   * - ``fab_hdr_valid``, ``fab_data_qvalid``
     - every sample
     - qualify the fabric channels, and must be low once the core is in
       reset
   * - ``cr_ready``
     - every sample, and must rise
     - tells the link layer whether credits are valid
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every sample
     - the AHB response, where an unknown value can stall or fail a
       bus access
   * - ``cr_ph``, ``cr_nph``, ``cr_cplh``, ``cr_pd``, ``cr_npd``,
       ``cr_cpld``
     - every sample with ``cr_ready`` high
     - the link layer reads the counters only while ``cr_ready`` is high, and
       they keep their value through a core reset until the restart loads
       them

The data outputs are not checked: ``fab_hdr``, ``fab_hdr_type``,
``fab_data``, ``fab_data_qstart``, ``fab_data_qend`` and ``fab_data_dwend``
mean something only in a cycle whose valid bit is high, ``ahb_hrdata`` only
in the data phase of a read, and ``scan_out`` only in shift mode. The bench
prints how many of their bits are unknown at the end, for information.

The test passes when no checked output is unknown in any sample and
``cr_ready`` has risen, so that the credit counters were checked at all.
When it fails, the script helps you find the cause. The bench dumps every
net of the netlist at the first sample in which a checked output is unknown,
and the script walks back from that output through the unknown nets to list
the registers it meets, nearest first and grouped by their RTL names. These
usually point to state that has no reset.

The ``--inject hold`` option takes the reset away from the flop that drives
one output (``--port``, default ``cr_ready``): its D pin is fed from its own
output, so it keeps its start value.

The test does not check the following:

* Outputs during reset. Sampling starts at the last release.
* Resets applied one at a time, resets applied again while running, or
  reset with any traffic.
* Two-state behaviour. A state that is unknown in simulation but settles
  from any start value in silicon (a toggle handshake, for instance) fails
  this test even though the silicon works.
* Pessimism. The cell models resolve a gate whose known inputs decide its
  output (an AND with a 0 input is 0), but logic that reconverges can stay
  unknown in simulation where the silicon is known.

Results on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both tests were run on ``3_place.odb`` (198,739 cells after the tap, filler
and decap cells are dropped, 26,580 flops, 14 macros), two threads at most.
The trace found every one of the 26,534 scan flops on a chain, with the
lengths that the stitch reports. Each chain carries one to four buffers and
no inverter, so it inverts when its length is odd.

.. list-table::
   :header-rows: 1

   * - Chains
     - Tree
     - Flops each
     - Inverting
   * - 0 to 3
     - ``rx_fclk0`` to ``rx_fclk3``
     - 877
     - yes
   * - 4
     - ``hclk``
     - 165
     - yes
   * - 5 to 15
     - ``core_clk``
     - 2,078 (chains 8, 12 and 15: 2,079)
     - only the 2,079-flop chains

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Build
     - Simulation
   * - scan shift, Verilator
     - PASS, 7,002 bits compared, 0 mismatches
     - 270 s
     - under 1 s
   * - scan shift, ``--simulator icarus``
     - PASS, 7,002 bits compared, 0 mismatches, 0 unknown
     - 135 s
     - 895 s
   * - scan shift, ``--inject se-low`` (chain 5)
     - FAIL, 12 of 18 bits of chain 5 differ
     - 302 s
     - under 1 s
   * - scan shift, ``--inject break`` (chain 5)
     - FAIL in the trace, chain 5 stops after 1,039 flops
     - none
     - none
   * - four-state reset
     - FAIL, see below
     - 116 s
     - 38 s
   * - four-state reset, ``--inject hold --port ahb_hreadyout``
     - FAIL, ``ahb_hreadyout`` also unknown in all 400 samples
     - 196 s
     - 37 s

The four-state test fails on the current design in two ways. The
synthesized and floorplan netlists fail in the same way, at the same times.

* ``cr_ready`` turns unknown at 30.1 ns and never rises, so the credit
  counters are never checked. The restart waits for the limit handshake,
  whose toggles (``lim_req`` in ``rxtl_credit``, ``lim_ack`` in
  ``rxtl_ahb_regs``) have no reset on purpose. From an unknown start they
  stay unknown, so in simulation the restart never completes. In silicon the
  handshake settles from any start value.
* ``fab_data_qvalid`` turns unknown at 23.5 ns, three core cycles after the
  release. At that sample the registers behind it are the position state of
  ``rxtl_fab_out`` (``state_q``, ``head_q``), which is reset, and fields that
  are not: ``pos_seq_q``, ``pos_class_q``, ``pos_group_q``, the order FIFO
  ``order_class_q`` and ``slot_lap_q`` of ``rxtl_payload_store``. Whether the
  netlist is only pessimistic here, or the outputs really depend on the
  power-up contents of those fields, has not been decided.

Self-test
~~~~~~~~~

``tests/cases/gate_tiny.v`` is a small stand-in for the netlist, with the
ports of ``rxtl``, 16 chains of one to three ``SDFHx1`` flops with buffers
and inverters, and reset synchronizers that drive the checked outputs. Both
scripts pass on it in seconds, and fail with status 1 when a fault is
injected::

   python3 scripts/scan_shift.py tests/cases/gate_tiny.v --inject se-low
   python3 scripts/four_state.py tests/cases/gate_tiny.v --inject hold
