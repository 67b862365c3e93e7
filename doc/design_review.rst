Design review
=============

The plan was reviewed against the requirements before design work, and
again later from the requirements and the plan alone. Each row is a case
that broke the plan as it then stood, the fix that the plan took, and the
test or run that covers it. Test names are
bench runs (``+test=NAME``) in tb/rxtl_tb.sv, models in model/, and flow
checks in scripts/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One TLP per east beat with payload from dword 0 cannot keep line rate.
       Alternating 3-dword reads and writes of a 4-dword header and 32
       payload dwords average 19.5 dwords but need 2.86 core cycles of link
       time against 3 east beats. Writes of 20 payload dwords fall 16% short.
     - critical
     - Payloads are packed quad after quad with no gap between TLPs, and
       headers leave on a separate channel (see row 11).
     - ``mixes``: both mixes and 64-byte mixes at line rate,
       ``credit_stall_cycles`` 0
   * - 2
     - A Gray credit counter that moves four codes in one cycle can be sampled
       as a value it never held (1 to 5 read as 6), and the link layer then
       overwrites queued payload. Stepping one data credit per cycle returns
       only 1.06 credits per ns.
     - critical
     - Each counter moves at most one code per cycle. Data counters count
       64-byte units, 4.25 credits per ns. Freed credits, drops included, are
       summed in binary and stepped out.
     - credit sampling at random phases in every run, decoded and compared
       with the credits freed
   * - 3
     - Regions of any size: with 683, 683 and 682 quads, a 16-dword payload at
       quad 680 also needs quad 0, and both are in one single-port macro.
     - serious
     - Region bases and sizes are multiples of four quads. Bits 1:0 of the
       region registers read as zero.
     - ``regions``: unequal regions, payloads that wrap every region's end
   * - 4
     - ID-based ordering judged at the queue heads lets a read pass a write of
       its own requester: P1 from A and P2 from B to one address, then N1 from
       B with IDO while ``fab_ready_p`` is low. N1 passes P1 and P2.
     - serious
     - A count of queued P TLPs per ID hash. An NP or Cpl TLP with IDO passes
       P TLPs only while no queued P TLP has its hash. A collision only
       delays.
     - model/ordering.m, model/pick.m, ``ordering``: that sequence and a
       colliding pair
   * - 5
     - Three small TLPs of three classes end in one beat with region tails
       that agree in Q[2:0]. All three single-quad writes hit one macro, and
       the third can be read before it is written.
     - serious
     - A quad is read only after it has been written into its macro, and
       writes to one macro queue up.
     - ``regions``: that beat at aligned tails
   * - 6
     - A lane FIFO of depth 4 loses words: a word is readable up to 3.84 ns
       after its write and the merge waits up to 1 ns more for the last lane.
       A write-side full flag fires at line rate.
     - serious
     - Depth at least 5, fixed by the first synthesis. Overflow is detected
       in ``core_clk``. The link layer keeps the lanes within 1.0 ns.
     - ``lanes``: line rate at the worst allowed phase, and a forced overflow
       that is counted
   * - 7
     - The FIFO pointers are in two reset domains. After a lane reset alone
       the core can merge a stale word into a later beat, and after a core
       reset alone it can read stale words twice.
     - serious
     - Either reset clears both pointers and both synchronizers. The merge
       treats every FIFO as empty from the first cycle a reset is seen and
       resumes after all pointers have matched for eight cycles.
     - ``lanes``, ``resets``: a reset at every pointer value, then traffic
   * - 8
     - The AHB handshake spans two reset domains. A core reset during a
       pending read returns stale data with OKAY, a pending write is lost, and
       a core reset while idle can repeat the last access.
     - serious
     - The core reset state crosses to ``hclk`` and a pending access ends
       with ERROR. At reset exit each side loads its edge detector from the
       other side's synchronized toggle. Each reset has a minimum length.
     - ``resets``: core reset during a pending read and write, ``hresetn``
       alone, an access in the first cycle after each reset
   * - 9
     - Back-to-back macro pairs along the north edge need five 14 um channels,
       203.8 um, wider than the 197 um core.
     - serious
     - Face-to-face pairs sharing one channel per slice, 189.8 um wide, along
       the south edge.
     - first placed floorplan, scripts/check_floorplan.py
   * - 10
     - The outline sized from the area before the scan swap gives 54.5%
       utilization against 53%.
     - moderate
     - The outline is sized from the area after the scan swap.
     - scripts/check_floorplan.py on the placed design
   * - 11
     - A 512-byte write and seven 3-dword reads, repeated, average 19 dwords
       and take 11.2 core cycles on the link, but 14 east beats when a beat
       can carry only one header and the middle beats of the write none.
     - serious
     - Headers and payloads leave on separate channels, one header per cycle,
       payloads in header order.
     - ``mixes``, mix d: that group without ECRC at two gap dwords per TLP.
       Over 1,200 ns the east ports must stay within 40 TLPs of the link,
       which fails when the east side is held to 80% of the need
   * - 12
     - P and Cpl writes of 17 payload dwords alternate with the P pointer at
       quad 0 and the Cpl pointer at quad 1026. Every east beat then needs two
       rows of one payload macro, so each TLP takes two cycles against 1.46
       cycles of link time.
     - serious
     - Each class reads ahead in its own region, eight consecutive quads
       from eight different macros, into a buffer of its own, and east beats
       are assembled from those buffers.
     - ``mixes``, mix e: the pointers are checked at quads 0 and 1026
       before the alternation starts, with the same window check
   * - 13
     - A lane reset alone loses the credits of TLPs dropped before the link
       layer sees ``cr_ready`` low, and the link layer cannot tell a lane
       reset from a core reset, so no single response to a ``cr_ready``
       pulse is right.
     - serious
     - Every reset starts a restart: ``cr_ready`` stays low until the queues
       are empty, then every counter is set to its limit. The link layer
       clears its consumed counts whenever ``cr_ready`` falls.
     - ``resets``: lanes reset one at a time, lane 2 first, while reads
       stream past held writes, until more than 256 reads are lost in
       flight. All 256 NP header credits must then be usable, also after a
       core reset. At every rise of ``cr_ready`` each counter is at its
       limit and no payload is owed
   * - 14
     - A credit-limit write has no safe time to act: at once it can hand queued
       payload to another class, and waiting for a core reset clears the
       register.
     - serious
     - The limits live in ``hclk`` registers that a core reset does not
       clear, and are loaded only at a restart, before ``cr_ready`` rises.
     - ``regions``: limits and regions written while payload of every class
       is queued. The counters must not move and the data leave unchanged.
       The limit registers are read back after a core reset, and the new
       limits are loaded before ``cr_ready`` rises, after a lane restart
       and after a core restart
   * - 15
     - With depth 5 and one lane far enough ahead of another, an entry is
       overwritten before it is read while the synchronized write pointer
       still shows only three words, so no overflow is flagged and beats mix
       words of different times with correct parity. The case named 2 ns,
       with a word waiting up to 3.84 ns. Here the core reads a word within
       2.82 ns of the last lane's write, so the overwrite starts between 2.0
       and 2.5 ns.
     - serious
     - Every entry stores the write pointer's lap bit, which must match the
       read pointer's on every read. A mismatch is an overflow.
     - ``lanes``: one lane held back 2.0, 2.5 and 3.0 ns behind lane 0. An
       overflow must be counted exactly when a word was overwritten (2.5
       and 3.0 ns), and never at 2.0 ns or at the allowed 1.0 ns
   * - 16
     - A beat can end a TLP carried in from earlier beats and four TLPs that
       start in it, for example after 1-dword malformed TLPs. With four
       result slots the fifth lost its result, its payload commit and its
       credits.
     - serious
     - Each of the five pieces of a beat has its own decoder. The result
       output packs five results into four slots in order, and holds a fifth
       for one cycle. A beat with five ends carries nothing out, so one held
       entry is enough.
     - ``resets`` at the planted beat, tb/unit/front_tb.sv ``+only=five``
