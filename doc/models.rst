Protocol models
===============

The ordering of TLPs on the fabric ports is the part of rxtl where a wrong
decision shows up only after a long and unlikely sequence, so it is checked by
explicit-state model checking before and beside simulation. Two Murphi models
in ``model/`` cover it. ``ordering.m`` holds the ordering rules themselves and
shows that they are consistent and that the ID hash is safe. ``pick.m`` holds
the pick-and-advance pipeline as the design builds it, cycle by cycle, with
its barriers, satisfied pointers and hash counters. A Python reference model,
``model/rxtl_ref.py``, gives the TLP behaviour of the whole block for the
testbench.

Both Murphi models are checked with Rumur. Each model has bad variants,
selected by a constant, that break one rule on purpose. Every property of the
models has been seen to fail on one of them, so a passing run means
something.

Ordering model
--------------

``ordering.m`` holds up to four TLPs at once, each of class P, NP or Cpl, with
RO (Cpl only), IDO (NP and Cpl, where an NP stands for a memory read, since
the block ignores IDO on I/O and configuration requests) and an ID out of
three. IDs 1 and 2 have the
same hash, which models a collision of the 4-bit nibble XOR. TLPs arrive in
any order into free slots, the fabric toggles each ready input at any time,
and the block issues any queued TLP that rules 1 to 3 allow, with IDs compared
by hash, when its class is ready. The model runs without end: a slot is freed
when the fabric takes the header, so the sequences are unbounded.

The model keeps for each TLP the set of TLPs that arrived before it and are
still queued. The issued header carries that set, which is the list of TLPs it
passed, and the fabric checks it against rules 1 to 3 with the true IDs. A
header for a TLP that is not on the wire is an error. Two invariants complete
the check:

* Rule 4: the oldest queued P is always allowed to leave.
* Rule 5: whenever a queued TLP may leave under rules 1 to 3 and its class is
  ready, the block can issue some TLP.

Pick model
----------

``pick.m`` is the design's pipeline with a P queue of two entries (pointers
mod 4, so a barrier can go stale), an NP queue of three entries and a Cpl
queue of one entry. Each class has a run table of two runs, so the third NP
group merges. Each cycle, from the registers of that cycle, the block

* picks one eligible class in round-robin order,
* checks the run at each satisfied pointer against the P window and moves
  the pointer by one run if it is satisfied,
* issues the picked head, updating the hash counters, the runs and the
  pointers,
* registers the three fabric ready inputs, which are free each cycle.

Results written at the same edge are seen by the next pick. A run holds its
barrier (the P tail at the arrival of its first entry), its size and a
satisfied bit. An arriving NP or Cpl entry joins the last run when no P has
arrived since the barrier of that run was set. Otherwise it opens a new run,
or joins the last run and raises its barrier to the P tail when the table
was full at the start of the cycle. A run that retired at the same edge still
counts as the last run and still takes its slot, as in the design. A pop
shrinks the first run and retires it when it is empty. The design stores
the queue index of the last entry of a run instead of its size, which gives
the same retire test.

The design now registers arrivals once in the arbiter before they reach the
queues and the runs, and it tests a run that opens as the first run in the
same cycle by a closed form (the P count is 0, or 1 with a P pop, and no P
arrives ahead of it), so a head can be picked on the edge after its run
opens. ``pick.m`` has not been updated or rerun for these two changes. The
order of pick, check and pop within a cycle, the satisfied pointers and the
retire rule are unchanged. The queue unit bench (tb/unit/queue_tb.sv) and
the ``ordering`` bench run cover them in simulation only.

Eligibility is as in the design. P needs a valid entry and ``ready_p``. NP
needs ``ready_np`` and a satisfied first run, or IDO with a hash count of 0.
Cpl also accepts RO.

The model keeps ground truth beside the design's fields. Each NP and Cpl
entry counts the P entries that arrived before it and are still queued, and
each run counts them for the entry that set its barrier, so a merge adds the
P entries that interface.rst allows it to add. The model checks that

* every issued NP or Cpl passes only P entries that rules 2 and 3 allow,
  judged with the count of the entry,
* each hash counter equals the number of queued P entries with that hash,
  which also rules out underflow and overflow,
* the run sizes add up to the queue,
* a satisfied pointer never passes a run with an older P still queued,
* an eligible P waits at most two cycles (rule 4 under round robin),
* whenever a head may leave and its registered ready input is high, the pick
  is not empty (rule 5 with the count of the first run, with no idle cycle
  at all).

Rule 1 holds by construction, because every queue is a FIFO.

The queue unit bench judges every NP and Cpl header that leaves by rules 2
and 3 alone. It compares the TLP with the queued P entries older than it, or
in a merged group older than the TLP that joined last, and a failure names
the rule that was broken. A younger P with the same ID hash never makes an
IDO issue wrong. Note that the hash counters see a P one edge after the
arbiter registers it, so an IDO head can leave while a younger P of its hash
is at the result inputs or in the arrival register. The stricter IDO test of
rule 5, which counts every queued P of the hash, only decides whether a
cycle without a header counts as idle. Seeds 1 to 40 (``+verilator+seed+N``)
pass on the current RTL.

Sizes and results
-----------------

The runs below used four checker threads on the project machine, with other
jobs sharing it.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - States
     - Run time
     - Result
   * - ``ordering``
     - 4 TLPs held, 3 IDs (one hash collision)
     - 3,929,016
     - 43 s to 48 s
     - no error
   * - ``pick``
     - P 2, NP 3, Cpl 1 entries, 2 runs per class, 2 IDs
     - 4,325,824
     - 63 s
     - no error

Three TLPs are the fewest at which every finding below shows, and three NP
entries are the fewest at which a group merges into a table of two runs. A
Cpl queue of two entries as well was still running after 300 s at 43
million states, so the Cpl queue holds one entry. The run logic is the same
for both classes, and the Cpl queue is there for RO.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

You should keep these limits in mind when you read a passing run.

* ``ordering.m`` has no cycles. Ready changes and arrivals wait while a header
  is on the wire, which loses no behaviour because they commute with its take.
* ``pick.m`` has two IDs without a collision. Collisions are covered in
  ``ordering.m``.
* ``pick.m`` limits arrivals per cycle only by queue space (up to six here).
  This includes every pattern of up to four results per cycle.
* ``pick.m`` keeps P pointers relative to ``p_head``, and the NP and Cpl
  queues and their run tables as shift registers. Only pointer differences
  enter any comparison, so this changes no outcome.
* ``pick.m`` fixes the ID of an NP or Cpl without IDO at 0, because such an
  ID is never compared.
* A Cpl with both RO and IDO is left out, because it behaves as RO alone.
* Neither model covers payloads, credits, restarts, the limit of 16 headers
  ahead of the payload stream, or the three-cycle window after a ready input
  falls.
* The real queues hold 256 entries and 16 runs per class. The state space
  of a larger model grows too fast for the run-time budget of five minutes,
  so larger depths rely on rule 6 below.

Rules for the specification
---------------------------

Each rule below is a decision that the models forced. The variant that shows
what goes wrong without it is named in parentheses.

1. Rule 5 is judged with IDs compared by hash. An IDO TLP held by a queued P
   TLP whose ID differs but has the same hash does not count as able to
   leave (``ordering_by_id``).
2. The IDO exception of rules 2 and 3 is taken only while no queued P TLP,
   older or younger, has the same ID hash. A younger P TLP with the same hash
   can therefore hold an IDO TLP until every older P TLP has left. The
   design counts every queued P per hash, and rule 5 as worded now fails
   against it (``ordering_all_p``, ``pick_strict``).
3. The barrier of an NP or Cpl TLP covers every P TLP that arrived before it,
   including P TLPs in lower result slots of the same cycle.
4. The satisfied pointer is required. Without it, a barrier goes stale after
   one P queue's worth of further P issues, and a satisfied head then looks
   unsatisfied (``pick_no_sat``).
5. The satisfied pointer is checked against the P window of the current
   cycle and advances by at most one run per cycle. When the run it points
   at retires, it moves with the head.
6. The run table may hold more runs than the P queue holds entries. Runs
   have distinct barriers, so at most one run becomes satisfied per P issue,
   and a run that is satisfied when it opens has no P queued ahead of it.
   The pointer is therefore never more than one run behind. With three runs
   per class against a P queue of 2, ``pick_deep`` finds no error (385,440
   states).
7. A merge raises the barrier of the last run to the P tail and clears its
   satisfied bit. Without that, the pointer marks the run satisfied while the
   P ahead of its newest entry is queued (``pick_merge``).
8. Round robin gives rule 4 its cycle-level meaning. An eligible P TLP waits
   at most two cycles for NP and Cpl picks (``pick_priority``).
9. A Cpl TLP with RO and IDO both set is ordered as RO alone.

Counterexamples and testbench cases
-----------------------------------

Every counterexample is listed with the testbench case that should be added
for it. D is the depth of the P header queue in entries, and IDs ``A`` and
``B`` differ in hash unless stated otherwise. "Ready" refers to the fabric
ready inputs, each held for as long as the case needs.

.. list-table::
   :header-rows: 1

   * - Variant
     - What the checker found
     - Testbench case
   * - ``ordering_ido``, ``pick_ido``
     - IDO passes a P TLP with the same ID (rule 2 or 3 broken)
     - Send P(ID A), then NP with IDO and ID A, with ``fab_ready_p`` low
       and ``fab_ready_np`` high. No NP header may appear until the P has
       left. Repeat with a Cpl with IDO.
   * - ``ordering_by_id``
     - an NP with IDO and ID 2 is held by P(ID 1), although the IDs differ
     - Send P(ID 0x0011), then NP with IDO and ID 0x0101 (same hash), with
       ``fab_ready_p`` low and ``fab_ready_np`` high. The NP waits, and the
       bench must not flag rule 5. Raise ``fab_ready_p``: the P leaves, then
       the NP.
   * - ``ordering_all_p``, ``pick_strict``
     - P(A), NP with IDO and ID B, then P with ID hash of B: the NP may
       leave under rule 2 as worded, but the design holds it
     - Send that sequence with ``fab_ready_p`` low and ``fab_ready_np``
       high. The NP waits while both P TLPs are queued. Raise
       ``fab_ready_p``: the NP may leave as soon as P(A) has left.
   * - ``ordering_p_waits``
     - a P behind an NP is held (rule 4 broken)
     - Send NP, then P, with ``fab_ready_np`` low and ``fab_ready_p`` high.
       The P header must appear.
   * - ``ordering_np_fifo``
     - an NP with IDO passes an older NP held by a P (rule 1 broken)
     - Send P(A), NP(A), then NP with IDO and ID B, with ``fab_ready_p`` low
       and ``fab_ready_np`` high. No NP header may appear until the P has
       left, and then NP(A) leaves first.
   * - ``pick_no_sat``
     - an NP that arrived while no P was queued looks unsatisfied after two
       P issues with the P queue full
     - Queue one NP while no P is queued, hold ``fab_ready_np`` low, and
       pass at least D P TLPs with ``fab_ready_p`` high. Keep the P queue
       full, drop ``fab_ready_p`` and raise ``fab_ready_np``. The NP header
       must appear. Repeat with the NP behind one P, and with a Cpl.
   * - ``pick_deep``
     - no error with three runs per class and two P entries (rule 6), so
       ``make bad`` reports this variant as failed
     - Queue four NP runs and four Cpl runs, one P between runs, hold
       ``fab_ready_np`` and ``fab_ready_cpl`` low, and pass at least 4D P
       TLPs. Hold 20 P TLPs and raise both ready inputs. Every run must
       leave with no idle cycle.
   * - ``pick_merge``
     - a merge that keeps the old barrier lets the pointer mark the merged
       run satisfied while the P ahead of its newest NP is queued. With the
       pointer check taken out, that NP passes the P (rule 2).
     - Hold every ready input low and send 16 groups, each a P and an NP.
       Let the P TLPs drain, then send a P and an NP and raise
       ``fab_ready_np``. The NP of group 16 and the new NP must wait until
       the new P has left.
   * - ``pick_priority``
     - with fixed priority NP, Cpl, P, an eligible P waits forever
     - Keep all three queues busy with every ready input high. A P header
       must appear at least every third cycle.
   * - ``pick_window``
     - a pointer check one run late passes an NP whose older P is still
       queued
     - Send P and NP in one beat, P in the lower slot, with ``fab_ready_p``
       low and ``fab_ready_np`` high: no NP header. Send NP and P in one
       beat, NP first: the NP leaves.
   * - ``pick_count``
     - a P issue that does not decrement its hash count leaves the count
       wrong
     - Fill the P queue with D P TLPs of one ID hash, drain it, then send
       P(A) and an NP with IDO and ID B of that hash. The NP must leave
       while P(A) is held by ``fab_ready_p`` low.
   * - ``ordering_wire``
     - the block issues a TLP without marking it issued
     - None. This checks the model itself.

The traces are written to ``build/model/<variant>.trace``. Rumur runs four
threads, so the steps of a trace can differ from run to run. The property that
fails is the same every time.

Running the models
------------------

You need Rumur (``apt-get install rumur``). Run ``make model`` from the top,
or call the model Makefile directly:

.. code-block:: sh

   make -C model            # ordering and pick, about two minutes
   make -C model bad        # every bad variant, under one minute
   make -C model pick_deep  # one variant

Rumur output, the compiled checkers, logs and traces are written to
``build/model/``. The generated C is compiled with ``-O2 -mcx16``, and every
checker is limited to four threads and 300 s. A model passes only when its log
says ``No error found`` over at least 1000 states. A bad variant passes only
when its checker stops on the expected property. If a constant edit does not
apply, the target fails.

Python reference model
----------------------

``model/rxtl_ref.py`` follows interface.rst at the level of TLPs and uses the
standard library of Python 3.11 only. It parses 16-dword beats with their mark
bits into TLPs and gives each TLP one verdict: parity, malformed, ecrc,
poisoned or accepted, in that order of priority. It computes the ECRC, the
class and data credits of every TLP, the 16-bit saturating error counters and
the error log, and it keeps per-class queues of accepted TLPs with headers as
``fab_hdr`` carries them and payloads split into ``fab_data`` quads. Three
functions serve the testbench. ``check_order`` reports the first violation of
rules 1 to 3 in a sequence of issued headers. ``pack_beats`` packs TLPs into
beats with two gap dwords before each TLP, optional extra gap dwords and at
most four starts per beat, and ``beat_to_lanes`` splits a beat into the four
lane words.

Where interface.rst leaves a detail open, the model makes these choices:

* A gap inside a TLP marks it malformed, and the TLP still ends at its end
  mark.
* A valid dword outside a TLP with no start mark is ignored, like a stray
  end.
* The header of any TLP, even one not in the table, is 3 dwords plus
  Fmt[0]. Header dwords that were not received, or that lie past the header,
  read 0 in the log.
* A TLP dropped at a restart frees its credits but is not counted and not
  logged.
* The Length field of a TLP without payload is not checked.

Run the tests with ``python3 tests/test_ref.py`` or ``python3 -m pytest
tests/test_ref.py``. The test compares the model's ECRC with a bit-serial CRC
that takes each byte from bit 0 to bit 7, with ``zlib.crc32`` and with the
example of interface.rst, and it checks that a digest in CRC-32/BZIP2 order
is an ECRC error. The bit-serial CRC is held to the catalogue check value of
CRC-32 (0xCBF43926 over ``123456789``).

Single-TLP cases
~~~~~~~~~~~~~~~~

``model/gen_cases.py`` writes ``tests/cases/ref_tlps.hex`` for the top-level
testbench, and ``python3 model/gen_cases.py --check`` tells whether the file
is up to date. The file has a comment line, then one hex word per line, which
``$readmemh`` reads. Each TLP is a control word followed by its dwords, and a
control word of 0 ends the list.

.. list-table::
   :header-rows: 1

   * - Control bits
     - Meaning
   * - ``[15:0]``
     - dword count n of the TLP
   * - ``[19:16]``
     - expected error class, one-hot: bit 16 malformed, 17 ecrc, 18 parity,
       19 poisoned, all 0 for an accepted TLP
   * - ``[20]``
     - send every dword of the TLP with wrong parity

The 63 cases are every TLP kind of the table with and without ECRC, five
corrupted ECRCs, four poisoned TLPs, five Fmt and Type codes not in the table,
three payload lengths out of range (one of them Length 0, a TLP of 1028
dwords), three IO or configuration writes with Length not 1, six dword count
mismatches, six TLPs with bad parity over other errors, and three cases of
priority between malformed, ecrc and poisoned. The generator checks each
expected class against the reference model before it writes the file.
