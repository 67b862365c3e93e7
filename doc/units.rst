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
domain, which gives an active-high synchronous reset (``core_rst``,
``h_rst``, ``lane_rst[N]``). Every register uses that synchronous reset,
because no scan flop of the kit has an asynchronous reset. In shift mode the
synchronizer output is held inactive by ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Job
   * - ``rxtl_clock_mux``
     - clock select at each clock port
   * - ``rxtl_clock_gate``
     - integrated clock gate, enable plus ``scan_en``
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
     - one-cycle pulse when a lane reset or an overflow is seen: drop the
       open TLP and all partial state. Never in the same cycle as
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
verdict.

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
and drive the ``fab_`` ports. They give the credit unit:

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
     - quads in each region, a multiple of four, 32 to 2048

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
     - pulse: a lane reset was seen or a FIFO overflowed
   * - ``overflow``
     - beat merge to error log
     - pulse: one lane FIFO overflow
   * - ``restart_active``
     - credit to beat merge
     - drop every lane word
   * - ``lanes_ok``
     - beat merge to credit
     - every lane out of reset and all FIFO pointers matched for three cycles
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
