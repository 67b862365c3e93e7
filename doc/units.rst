Unit interfaces
===============

The block is one flat level. This page gives the signals between its units,
so that each unit can be built and tested on its own. Every signal is in the
``core_clk`` domain unless its name or the text says otherwise. Buses that
carry one field per slot or per class are packed, slot or class 0 in the
lowest bits. Classes are numbered 0 P, 1 NP, 2 Cpl.

Clocks, resets and wrappers
---------------------------

Each clock port passes ``rxtl_clock_mux`` (``u_cmux_core``, ``u_cmux_hclk``,
``u_cmux_fclk0`` to ``u_cmux_fclk3``), which selects ``scan_clk`` when
``test_mode`` is 1. Each reset port passes ``rxtl_reset_sync`` in its own
domain, which gives an active-high synchronous reset (``h_rst``,
``lane_rst[N]`` and the core resets below). Every register uses that
synchronous reset, because no scan flop of the kit has an asynchronous reset.
In shift mode the synchronizer output is held inactive by ``test_mode``.

The core reset reaches more than 1,000 flops, so ``u_rsync_core`` ends in one
flop per unit (parameter ``COPIES``), and each copy drives only its own unit:
``rst_fifo[N]`` for lane FIFO N, then ``rst_merge``, ``rst_front``,
``rst_hdrq_p``, ``rst_hdrq_np``, ``rst_hdrq_cpl``, ``rst_arb``,
``rst_payload``, ``rst_fab``, ``rst_credit`` and ``rst_err_log``, which also
gives the register block its core-in-reset state. The copies form a third
stage behind the second synchronizer stage, because a first stage that may
still be unresolved must feed nothing but the second. Every unit therefore
sees its reset from the third ``core_clk`` edge after the port falls and
released from the third edge after the port rises, one edge later than a
single output would, and all units on the same edge.
Synthesis must keep the copies apart (they carry the ``keep`` attribute), and
the placer should put each copy beside its unit.

Registers whose reset value no output can see have no reset: the credit
limits, region sizes and region bases (loaded before every ``region_load``),
the pending credits (cleared while ``cr_ready`` is low), the arbiter's
per-slot P counts (read only for a slot that arrived), its copy of the ready
inputs (reloaded in every cycle and ignored while the queues are empty) and
its issue class (read only with ``issue_valid``), and the staging slot selects
of the queues (which load data only). The core reset does not gate the
arbiter's pick, so it reaches only the reset input of each register.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Job
   * - ``rxtl_clock_mux``
     - clock select at each clock port
   * - ``rxtl_sync``
     - two-flop synchronizer, one bit, parameter ``RESET_VALUE``
   * - ``rxtl_reset_sync``
     - reset synchronizer
   * - ``rxtl_sram_64x256``
     - header macro ``fakeram7_64x256``
   * - ``rxtl_sram_256x128``
     - payload macro ``fakeram_256x128``

Instance names that the floorplan finds by query: ``u_hdrq_p``,
``u_hdrq_np``, ``u_hdrq_cpl`` (each with ``u_bank0`` and ``u_bank1``, each
with ``u_macro``), and ``u_payload`` with ``u_ram_b0_s0`` to ``u_ram_b1_s3``
(bank, slice), each with ``u_macro``.

Beat merge to receive path
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``beat_valid``
     - 1
     - a beat was read from the four lane FIFOs at this edge (cycle 0)
   * - ``beat_data``
     - 512
     - dword k in ``[32k+31:32k]``, dword k from lane k/4
   * - ``beat_mark``
     - 64
     - mark bits of dword k in ``[4k+3:4k]``
   * - ``beat_flush``
     - 1
     - one-cycle pulse when a lane reset or an overflow is seen, or a lane
       word comes while the lanes are split: drop the open TLP and all
       partial state. Never in the same cycle as
       ``beat_valid``. A core reset clears that state by itself.

All are registers. ``beat_valid`` is low whenever the core is in reset.

Receive path results
--------------------

``rxtl_rx_front`` (aligner, five header decoders, ECRC) gives one result per
TLP, registered, in the order in which the TLPs end. Up to four results leave
per cycle, in slots 0 to 3, slot 0 the oldest, and the valid slots are always
a prefix.

A result normally leaves five cycles after the edge at which the TLP's last
beat is read. A beat can end five TLPs (one carried in from earlier beats and
four that start in it). The front then holds the fifth result for one cycle
and sends it in slot 0 ahead of the results of the next cycle, so the bound
is six cycles. A cycle that leaves a result held carries no TLP out, so the
next beat has at most four results and no more than one result is ever held.
The payload of a held result is committed five cycles after its last beat,
one cycle before the result leaves. This is the only case in which a commit
and its result are in different cycles. A flush leaves a held result alone,
and a core reset drops it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_valid``
     - 4
     - slot k holds a result
   * - ``res_hdr``
     - 4 x 128
     - header as received, dword 0 in the top bits, missing dwords zero
   * - ``res_class``
     - 4 x 2
     - class from Fmt and Type (interface.rst, TLP checks)
   * - ``res_drop``
     - 4
     - the TLP is dropped
   * - ``res_err``
     - 4 x 4
     - one-hot class of a counted drop: bit 0 malformed, 1 ecrc, 2 parity,
       3 poisoned. Zero for an accepted TLP and for a drop at a restart.
   * - ``res_quads``
     - 4 x 9
     - data credits of the TLP (ceil(Length / 4), 0 without data). For an
       accepted TLP, the number of payload quads that it committed.

Payload streams
---------------

The receive path also gives, for each class, the TLP payloads realigned to
quads (payload dword 0 in dword 0 of a quad), in the same cycle as the result
of a TLP that ends. Quads of a TLP that is still open are sent ahead of its
verdict, up to its data credits.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``pay_rollback``
     - 3
     - return the class's write pointer to its committed pointer
   * - ``pay_count``
     - 3 x 4
     - quads appended this cycle, 0 to 8
   * - ``pay_data``
     - 3 x 1024
     - quad q in ``[128q+127:128q]`` of the class's field, quads 0 to
       count-1 valid, unused dwords of a last quad zero
   * - ``pay_commit``
     - 3
     - move the committed pointer
   * - ``pay_commit_count``
     - 3 x 4
     - quads of this cycle that the commit covers, 0 to count

Each cycle, per class and in this order: a rollback sets the write pointer to
the committed pointer, ``pay_count`` quads are appended at the write
pointer, and a commit sets the committed pointer to the write pointer as it
was after the rollback plus ``pay_commit_count``. A commit covers exactly the
quads of the accepted TLPs that end in that cycle, whose results are in the
same cycle except for a held result, which follows one cycle later. Quads of a
dropped TLP are never committed.

Queue side
----------

The queues (``rxtl_hdr_queue`` x3, ``rxtl_payload_store``,
``rxtl_order_arb``, ``rxtl_fab_out``) take the results and payload streams
and drive the ``fab_`` ports.

The arbiter sorts the results by class and registers them once. It sends the
sorted arrivals to the queues before its register, and each queue registers
them beside itself at the same edge, together with their count in one-hot form
and the staging slot that each arrival will take. The queues and the arbiter's
ordering state therefore see each arrival in the same cycle, and the queue's
pointer logic starts from local flops. The arbiter also keeps its own copies
of the head and tail pointers of the three queues, which follow the pops and
arrivals exactly as the queues' own pointers do. The arbiter's copies of the
arrivals and pointers carry the ``keep`` attribute, because synthesis would
otherwise merge them with the queues' registers. A queue passes its first
arrival of a cycle straight to its head ring when nothing older waits in
staging or in the macros, and otherwise moves entries through staging and its
two header macros. The arbiter picks one head per cycle from registered head
fields, and its pop only moves the read index and the head fields of the
queue. With the queues empty, a header is in the issue registers three edges
after its result is registered by the receive path.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``push``
     - arbiter to queue
     - 4 per class
     - arrivals of the class in the next cycle, slot k in bit k, before the
       arbiter's register
   * - ``push_count``
     - arbiter to queue
     - 3 per class
     - number of bits set in ``push``, also before the register
   * - ``push_hdr``
     - arbiter to queues
     - 4 x 128
     - registered ``res_hdr``, shared by the three queues
   * - ``push_hash``
     - arbiter to queues
     - 4 x 4
     - ID hash of each slot of ``push_hdr``
   * - ``pop``
     - arbiter to queue
     - 1 per class
     - the head leaves at this edge. Never while ``head_valid`` is low.
   * - ``head_valid``
     - queue to arbiter
     - 1 per class
     - the head fields and ``head_hdr`` hold the oldest entry
   * - ``head_hash``
     - queue to arbiter
     - 16 per class
     - ID hash of the head, one-hot
   * - ``head_ido``, ``head_ro``
     - queue to arbiter
     - 1 per class
     - IDO bit of the head (0 on I/O and configuration requests) and RO bit
       of the head
   * - ``head_hdr``
     - queue to arbiter
     - 128 per class
     - the head header, selected from the ring by the read index
   * - ``head_ptr``, ``tail_ptr``
     - queue to arbiter
     - 9 per class
     - queue indices of the head and of the next arrival, with a wrap bit.
       The arbiter reads them only for ``hdr_empty``.

``head_valid``, ``head_hash``, ``head_ido`` and ``head_ro`` are flops, and
every macro input of a queue (``ce``, ``we``, ``addr``, ``wdata``) comes
straight from a flop. A macro command therefore reaches the macro one cycle
after it is decided, and read data is in the head ring three edges after the
read is decided. The ring holds five entries so that reads stay ahead of a
pop in every cycle. You should keep these flops next to their macros and the
head fields next to the arbiter when you place the block.

The queue side gives the credit unit:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``free_hdr_valid``
     - 1
     - a header left on ``fab_hdr`` this cycle
   * - ``free_hdr_class``
     - 2
     - its class
   * - ``free_data_quads``
     - 3 x 3
     - payload quads of each class that left on ``fab_data`` this cycle
   * - ``queues_empty``
     - 1
     - no accepted TLP is held anywhere on the queue side

They take from the credit unit the payload regions, loaded at each restart:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``region_load``
     - 1
     - pulse: reset every payload pointer to its region base
   * - ``region_base``
     - 3 x 11
     - first quad of each region
   * - ``region_size``
     - 3 x 12
     - quads in each region, a multiple of eight, 40 to 1968

Payload store
-------------

``rxtl_payload_store`` keeps the payload of each class in its region of the
eight macros. Quad Q is in slice Q[1:0], bank Q[2], word Q[10:3], so the three
low address bits name its macro. Each class has a write queue of eight slots,
one per macro, and slot k holds the latest quad of the class whose address is
k modulo 8. In each cycle the quads of a class are rotated onto their slices by
the low bits of the write pointer and loaded into the slots of their banks.

The store uses quads 0 to 4 of each class. The receive path never fills quads
5 to 7 and sends at most five quads per cycle over all classes, and the store
relies on both. When a region holds an odd number of groups of four, the group
before its end and the group at its base are in the same bank. Quads 0 and 4
of one cycle can then meet in one slot. The slot keeps quad 4 and quad 0 goes
to a single spill slot, which writes like a ninth queue entry of its macro.

Each macro performs one access per cycle. Bank b writes when the phase bit
equals b, and reads are served on the other bank. A slot that the next five
quads of its class would reload, or the spill slot, must be written now and
its macro is then closed to reads in either phase. Among the slots of one
macro the store writes first a slot that is being reloaded in this cycle, then
the spill slot, then the slot whose reload is nearest. A queued write in the
read phase goes ahead when no read wants that macro. A rollback drops
speculative slots without writing them.

Every macro input (``ce``, ``we``, address and write data) is a flop beside
its macro with no logic after it, and read data is registered beside the
macros. A write chosen in cycle t reaches its macro at the second edge after
it, and so does a read requested in cycle t, whose data is on ``slice_data``
in cycle t + 3. Because reads and writes pass the same input stage, a read
that is requested after the slot shows written reaches the macro after the
write.

``write_plan`` and ``slot_unwritten`` reach the east output from registers.
The unwritten flags are loaded at each edge from the next state of the slots
and the spill slot, so they show a write in the cycle after it is chosen, as
the pending flags do.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``read_request``
     - 4
     - east output to store: read one quad from slice s in this cycle. Never
       for a macro that ``write_plan`` closes.
   * - ``read_bank``, ``read_row``
     - 4, 4 x 8
     - bank and word of the read of each slice
   * - ``write_plan``
     - 8
     - store to east output: macro k (bank k / 4, slice k mod 4) may write in
       this cycle. Derived from registers only.
   * - ``slot_unwritten``
     - 3 x 8 x 2
     - bit 16c + 2k + l: slot k of class c, or the spill slot, holds a quad
       not yet written whose sequence bit 3 is l. A quad is readable when its
       bit is 0. A later quad with the same bit only delays the read. From flops.
   * - ``slice_data``
     - 4 x 128
     - read data of slice s, three cycles after its request

East output
-----------

``rxtl_fab_out`` registers each issued header onto ``fab_hdr`` in the next
cycle and queues its payload in a 16-entry order FIFO. ``issue_room`` is low
while 16 TLPs with payload are ahead of the payload stream, counting a TLP
that is in the issue registers, so the FIFO never overflows and no more than
16 headers are ahead. The payload stream is built in a window of six groups
of four lanes. Quads of the order FIFO are assigned to the lanes of the open
group in stream order, two TLPs per cycle at most, and each lane records its
class, macro, word and sequence bits.

For each slice the east output requests the oldest lane, by group from the
head and then by lane, whose quad is written and whose macro is open. Read
data lands through two ports per lane, one for even and one for odd groups, so
at most one quad may land per lane and group parity in a cycle. Of the lanes
that wait for a read, only the one in the oldest group of its port is offered
to the slices, so two slices never pick the same port. The head group leaves
on ``fab_data`` once every assigned lane holds its quad or receives it in that
cycle, and a partial group leaves when the order FIFO is empty.
``free_data_quads`` counts the quads of each class that left.

The window holds six groups because a read takes three cycles from request to
landing. The unit bench (tb/unit/payload_tb.sv) keeps 3.64 quads per cycle on
its ``line`` run with six groups and falls to 3.51 with five.

Restart and credits
-------------------

``rxtl_credit`` runs the restart of interface.rst and the six Gray counters.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``restart_req``
     - beat merge to credit
     - pulse: a lane reset was seen, a FIFO overflowed, or a lane word came
       after a restart while the lanes were still split
   * - ``overflow``
     - beat merge to error log
     - pulse: one lane FIFO overflow
   * - ``restart_active``
     - credit to beat merge
     - drop beats (Restart step 1 of :doc:`interface`)
   * - ``lanes_ok``
     - beat merge to credit
     - every lane out of reset and all FIFO pointers matched for eight cycles
   * - ``lane_in_reset``
     - beat merge to registers
     - 4 bits, lane N in reset, as seen in ``core_clk``
   * - ``lim_req``, ``lim_ack``
     - toggles, credit to registers and back
     - read the programmed limits, held in ``hclk`` registers while
       ``lim_req`` and ``lim_ack`` differ
   * - ``lim_hdr``, ``lim_region``
     - registers to credit
     - 3 x 9 header limits, 2 x 12 region sizes (P, NP)

Register handshake
------------------

``rxtl_ahb_regs`` (``hclk``) answers the ``hclk`` registers and passes core
register accesses to ``rxtl_err_log`` (``core_clk``) by a request toggle
(``reg_req``), with address, write flag and data held until the acknowledge
toggle (``reg_ack``) returns with read data and an error flag. A write is
applied in the core only when a second toggle (``reg_commit``) says that the
AHB transfer has completed, so that an ``hresetn`` in between writes nothing. The core reset state crosses to ``hclk``,
and a pending access then ends with ERROR. At the exit of either reset each
side loads its edge detector from the synchronized toggle of the other.
