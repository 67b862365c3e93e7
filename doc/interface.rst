Interface specification
=======================

The block receives transaction layer packets (TLPs) from the link layer on four
forwarded-clock lanes, checks each header, stores accepted TLPs in three
queues, and sends them to the fabric in PCIe producer-consumer order on a
header channel and a payload channel. Credits return to the link layer as Gray
counters. An AHB-Lite port gives access to the credit limits, the error
counters and the error header log.

Everything on this page can be seen at the ports. Where two requests can meet
on one resource, the outcome is given, or the order is stated as free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
     - Logic it clocks
   * - ``core_clk``
     - 1.0625 GHz (period 941.17 ps)
     - chip PLL
     - aligner, checkers, queues, fabric ports, credits
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 1.0 GHz
     - forwarded with each lane, asynchronous to ``core_clk`` and to each other
     - capture flops and write side of lane N's FIFO
   * - ``hclk``
     - 250 MHz
     - asynchronous
     - AHB-Lite slave and the credit-limit registers
   * - ``scan_clk``
     - 100 MHz
     - shift mode only
     - every flop when ``test_mode`` is 1

Every reset is active low and may be asserted at any time, asynchronously to
every clock. Each one is synchronized into its own domain, so its effect
starts within two cycles of that domain's clock, and within three for
``core_rst_n``, which leaves its synchronizer through a register per unit. Each reset must stay low for
at least its minimum length, with the clocks it names running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 20 ns, with ``core_clk``, ``hclk`` and every ``rx_fclkN`` running
     - every ``core_clk`` register: queues, payload pointers, error counters,
       error log. Both pointers of all four lane FIFOs. The credit counters
       keep their value, and the restart sets them.
   * - ``rx_rstN_n``
     - 10 ns, with ``rx_fclkN`` and ``core_clk`` running
     - lane N's capture flops and both pointers of lane N's FIFO
   * - ``hresetn``
     - 20 ns, with ``hclk`` and ``core_clk`` running
     - the AHB slave, the credit-limit registers (back to their defaults) and
       the ``hclk`` side of the register handshake

A reset of one domain alone has these effects:

* ``rx_rstN_n`` alone: lane N drops every word while it is in reset. The core
  side sees the lane in reset, drops the TLP in flight, and starts a restart
  (below). ``cr_ready`` falls within two ``rx_fclkN`` cycles plus four
  ``core_clk`` cycles after ``rx_rstN_n`` falls. TLPs already accepted into the
  queues are not affected and still leave on the fabric ports.
* ``core_rst_n``: every accepted TLP is lost, ``cr_ready`` falls, the fabric
  outputs are idle (``fab_hdr_valid`` and ``fab_data_qvalid`` low) from the
  fourth ``core_clk`` rising edge after ``core_rst_n`` falls, all four lanes drop their words, and
  AHB accesses to core registers end with an ERROR response. At reset exit a
  restart follows.
* ``hresetn`` alone: the credit-limit registers return to their defaults. The
  core keeps running with the limits it loaded at its last restart. An AHB
  access in progress is abandoned, and no core register is written by it.
  The data phase of the abandoned access ends with an OKAY response after the
  reset, and a read returns 0.

``ahb_hreadyout`` is low while the slave is in reset, which lasts until the
second ``hclk`` rising edge after ``hresetn`` rises (``hresetn`` is released
just after an ``hclk`` rising edge, as AHB-Lite requires). The first AHB
access after a reset may start in the first ``hclk`` cycle after ``hresetn``
rises, so its address phase can end at that second edge. The slave takes an
address phase that ends while it is still in reset if ``ahb_hready`` is high,
which is safe because a master drives IDLE while ``hresetn`` is low. If
``ahb_hready`` follows this slave's ``ahb_hreadyout``, the access waits until
the slave is out of reset. Either way it completes as it would at any other
time. A core register access that starts within four ``hclk`` cycles after
``core_rst_n`` rises can still see the core in reset and end with ERROR.

Restart
~~~~~~~

A restart brings the credits and the lanes back to a known state. It begins
when any of these happens: ``core_rst_n`` is released, a lane reset is seen,
a lane FIFO overflow is detected, or a lane word comes too early after a
restart (step 1). During a restart:

1. ``cr_ready`` is low. From the start of the restart, and again from any
   lane reset or overflow during it, the words of each lane are dropped on
   their own until the FIFO pointers have matched for eight ``core_clk``
   cycles with no lane in reset. After that, whole beats are dropped. A lane
   word that comes after ``cr_ready`` rises but before such a match starts
   another restart.
2. The block waits until every domain is out of reset. While ``hresetn`` is
   low the restart waits in step 5.
3. The block waits until every accepted TLP has left on the fabric ports
   (header and payload).
4. The four lane FIFOs are emptied and their pointers must have matched for
   eight ``core_clk`` cycles.
5. The credit limits held in the ``hclk`` domain are fetched and loaded into
   the payload regions and the credit counters. Each credit counter is set
   to its limit in one step. The ``hclk`` side answers the fetch only when it
   is out of reset. A fetch answered before ``hresetn`` takes effect loads
   the limits programmed last. Otherwise the restart waits for ``hresetn`` to
   rise and loads the defaults.
6. ``cr_ready`` rises two ``core_clk`` cycles after the load.

A reset that arrives during a restart either holds it or lets it end and
starts another, so ``cr_ready`` can be high for as little as two ``core_clk``
cycles between them.

The link layer must treat a fall of ``cr_ready`` as a loss of all credits: it
clears its consumed-credit counts, sends nothing while ``cr_ready`` is low,
and reads the counters again after ``cr_ready`` rises. New credit limits
therefore take effect only at a restart. To apply them, reset the core or a
lane.

Lane ports
----------

Each lane N has these ports, all timed on ``rx_fclkN``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``rx_laneN_data``
     - 128
     - four dwords. Dword d of lane N is bits ``[32d+31:32d]`` and is dword
       4N+d of the beat.
   * - ``rx_laneN_mark``
     - 16
     - four bits for dword d: ``mark[4d]`` dword valid, ``mark[4d+1]`` TLP
       start, ``mark[4d+2]`` TLP end, ``mark[4d+3]`` parity
   * - ``rx_laneN_valid``
     - 1
     - the word is a beat word to be kept

Data and marks are launched on the rising edge of ``rx_fclkN`` and are valid
at the pins from 100 ps to 450 ps after it. They are captured on the next
rising edge. The link layer drives ``valid`` alike on all four lanes for each
beat, and launches the four words of one beat within 1.0 ns of one another,
measured at the pins. A beat is sent only while ``cr_ready`` is high. A beat
whose cycle 0 (below) comes while ``cr_ready`` is low is dropped whole, and
the beats after it are read with the lanes in step.

A dword with ``mark[4d]`` low is a gap. Its other mark bits and its data are
ignored. Framing and LCRC dwords of the link are passed as gaps, so at least two gap
dwords separate consecutive TLPs. Parity is
even: ``mark[4d+3]`` equals the XOR of the 32 data bits.

A TLP is a run of valid dwords from a dword marked start to a dword marked
end, in beat order and in dword order within a beat (dword 0 first). It may
cross any number of beats. A gap inside a TLP, a start while a TLP is open,
or an end with no TLP open makes the TLP malformed (the stray end is dropped
with no TLP counted). A beat may hold up to four TLP starts at any dword.

A dword is big-endian: bits ``[31:24]`` are byte 0 of the dword in PCIe order.

A lane word launched on one ``rx_fclkN`` edge is captured on the next edge
and written into the lane FIFO on the edge after that (its write edge). Beats
are read from the lane FIFOs into ``core_clk`` as 512-bit beats. A beat is
read, at the latest, on the third ``core_clk`` rising edge after the latest of
the write edges of its four lane words. That ``core_clk`` edge is cycle 0 of
the latency bound below.

TLP checks
----------

Header dword 0 holds Fmt (``[31:29]``), Type (``[28:24]``), TC, the
attribute bits, TD (``[15]``), EP (``[14]``) and Length (``[9:0]``). The
attribute bits are IDO (Attr[2], ``[18]``), RO (Attr[1], ``[13]``) and NS
(Attr[0], ``[12]``). Dword 1 bits ``[31:16]`` are the requester ID of a
request or the completer ID of a completion. Both are called the TLP's ID
below.

These Fmt and Type codes are accepted.

.. list-table::
   :header-rows: 1

   * - TLP
     - Fmt
     - Type
     - Header dwords
     - Payload dwords
     - Class
   * - MRd
     - 000, 001
     - 00000
     - 3, 4
     - 0
     - NP
   * - MWr
     - 010, 011
     - 00000
     - 3, 4
     - Length, 1 to 128
     - P
   * - IORd
     - 000
     - 00010
     - 3
     - 0
     - NP
   * - IOWr
     - 010
     - 00010
     - 3
     - 1 (Length must be 1)
     - NP
   * - CfgRd0, CfgRd1
     - 000
     - 00100, 00101
     - 3
     - 0
     - NP
   * - CfgWr0, CfgWr1
     - 010
     - 00100, 00101
     - 3
     - 1 (Length must be 1)
     - NP
   * - Msg
     - 001
     - 10rrr
     - 4
     - 0
     - P
   * - MsgD
     - 011
     - 10rrr
     - 4
     - Length, 1 to 128
     - P
   * - Cpl
     - 000
     - 01010
     - 3
     - 0
     - Cpl
   * - CplD
     - 010
     - 01010
     - 3
     - Length, 1 to 128
     - Cpl

A TLP's size is its header dwords, plus its payload dwords when Fmt[1] is 1,
plus one ECRC dword when TD is 1. A Length field of 0 means 1024 dwords.

Each TLP gets exactly one verdict. It is dropped, counted and logged under the
first class in this list that applies:

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
   * - parity
     - some dword of the TLP has wrong parity
   * - malformed
     - Fmt and Type are not in the table; a payload length outside its range;
       the TLP's dword count differs from its size; a gap inside the TLP; a
       start while the TLP is open (the open TLP is malformed); a TLP that is
       open when a restart begins is dropped but not counted
   * - ecrc
     - TD is 1 and the last dword differs from the ECRC of the other dwords
   * - poisoned
     - EP is 1

Every other TLP is accepted.

The ECRC is the PCIe ECRC, a CRC-32 with the polynomial 0x04C11DB7 and an
initial value of 0xFFFFFFFF. It runs over every byte of the TLP but the ECRC
dword, in TLP order, so byte 0 of a dword (bits ``[31:24]``) comes first.
Each byte enters the CRC from its bit 0 to its bit 7, into a register that
shifts from bit 0 towards bit 31 and feeds bit 31 back. Bit 24 (Type[0]) and
bit 14 (EP) of header dword 0 count as 1. The ECRC dword is the complement of
the final remainder with the bits of each byte reversed in place (remainder
bit 0 is placed in dword bit 7, bit 8 in bit 15, and so on).

This is the reflected CRC-32 that zlib computes, with its bytes swapped. In
Python you get the ECRC dword as
``int.from_bytes(zlib.crc32(data).to_bytes(4, "little"), "big")``, where
``data`` holds the TLP bytes in order with Type[0] and EP set. For example, a
3-dword MRd with TD set (dwords 0x00008001, 0x0100000F and 0x00001000) is
accepted with the ECRC dword 0xFC158C8B. The same MRd with address 0x00002000
and the ECRC dword 0x0240C897, which is computed in CRC-32/BZIP2 order (each
dword from bit 31 to bit 0), is an ECRC error.

The class of any TLP, dropped or not, follows from Fmt and Type alone, so the
credits of a dropped TLP can be returned: Type ``01010`` or ``01011`` is Cpl;
Type ``10rrr``, or Type ``00000`` with Fmt[1] set, is P; everything else is
NP. Its data credits are ceil(Length / 4) when Fmt[1] is 1 (Length 0 counts
as 1024), else 0. A TLP stores at most its data credits of payload before its
verdict, so a dropped TLP that carries more dwords than its Length leaves the
payload of other TLPs intact.

Fabric ports
------------

Accepted TLPs leave on two channels of ``core_clk``: one header per cycle on
the header channel, and their payloads on the payload channel in the same
order as their headers. Neither channel can be stalled beat by beat. The
fabric controls the flow per class with ``fab_ready_p``, ``fab_ready_np`` and
``fab_ready_cpl``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fab_hdr_valid``
     - out
     - 1
     - a header is on ``fab_hdr`` this cycle
   * - ``fab_hdr``
     - out
     - 128
     - header dwords 0 to 3, dword 0 in ``[127:96]``. A 3-dword header has
       zero in ``[31:0]``.
   * - ``fab_hdr_type``
     - out
     - 2
     - class: 0 P, 1 NP, 2 Cpl
   * - ``fab_data``
     - out
     - 512
     - four payload quads. Quad q is ``[128q+127:128q]``, and dword d of a
       quad is ``[32d+31:32d]`` of it.
   * - ``fab_data_qvalid``
     - out
     - 4
     - quad q holds payload
   * - ``fab_data_qstart``
     - out
     - 4
     - quad q is the first quad of a TLP's payload
   * - ``fab_data_qend``
     - out
     - 4
     - quad q is the last quad of a TLP's payload
   * - ``fab_data_dwend``
     - out
     - 8
     - ``[2q+1:2q]``: index of the last valid dword in quad q when
       ``fab_data_qend[q]`` is 1, else 0
   * - ``fab_ready_p``, ``fab_ready_np``, ``fab_ready_cpl``
     - in
     - 1 each
     - the fabric takes new TLPs of this class

Payload dword i of a TLP is dword i mod 4 of its (i / 4)-th quad. Each
payload starts in a new quad, right after the last quad of the payload before
it, so the quads of consecutive payloads follow with no gap in the stream.
Valid quads in a cycle are always quads 0 to k-1. A payload may start and end
in any quad, and one cycle may hold quads of up to four payloads. Quads after
the end of a TLP's payload within its last quad (dwords above ``dwend``) are
zero. All outputs are zero in cycles in which they are not valid.

Flow control:

* A header of class X may appear in the first three cycles after a rising
  edge at which ``fab_ready_X`` is sampled low (the cycle that begins at that
  edge is the first). From the fourth cycle on, none appears until
  ``fab_ready_X`` is sampled high again.
* Once a header has appeared, the fabric must take all of its payload
  quads, whatever the ready inputs do.
* Payload quads of a TLP never appear before its header. They follow it by a
  number of cycles that is not fixed, and at most 16 headers are ahead of
  the payload stream. A header of a TLP with payload counts as ahead from the
  cycle it appears until the last quad of its payload has left. A header
  without payload never counts.

Ordering
~~~~~~~~

The order of TLPs on the header channel obeys these rules. Where no rule
applies, the order is free (the design serves the eligible classes in turn,
but a test must not rely on that).

1. P TLPs leave in the order in which they arrived. So do NP TLPs, and so do
   Cpl TLPs.
2. An NP TLP never leaves before a P TLP that arrived before it, except that
   a memory read with IDO set may pass P TLPs whose ID differs from its own.
   Attr[2] is reserved on I/O and configuration requests, so these are
   ordered as without IDO whatever the bit holds, here and in rule 5.
3. A Cpl TLP never leaves before a P TLP that arrived before it, except that
   a Cpl TLP with RO set may pass any P TLP, and a Cpl TLP with IDO set may
   pass P TLPs whose ID differs from its own.
4. P TLPs are never held back by NP or Cpl TLPs.
5. While some queued TLP is eligible and the ready input of its class is
   high, at most two cycles in a row pass without a header on ``fab_hdr``,
   unless 16 headers are already ahead of the payload stream. A TLP counts
   as queued from the 12th cycle after cycle 0 of its last beat until its
   header leaves. A TLP is
   eligible when it is the oldest queued TLP of its class and every P TLP
   that arrived before it has left, or it is a Cpl with RO set, or it has
   IDO set and no queued P TLP (older or younger) has the same ID hash.

   NP TLPs that arrive with no P TLP between them form a group, and so do
   Cpl TLPs. Only accepted P TLPs separate groups. While 16 groups of a class are queued, a TLP that would start
   another group joins the youngest group instead. From then on, the P TLPs
   that arrived before any TLP of that group include every P TLP that
   arrived before the TLP that joined it last.

The exceptions in rules 2 and 3 compare a 4-bit hash of the IDs (the XOR of
the four nibbles of dword 1 bits ``[31:16]``). Two different IDs with the same
hash are treated as equal, which only delays a TLP. P TLPs that end in the
same beat as an NP or Cpl TLP but earlier in it count as arriving before it.
A Cpl with both RO and IDO set is ordered as with RO alone.

Latency and rate
~~~~~~~~~~~~~~~~

With no older TLP queued in any class and ``fab_ready_X`` high from four
cycles before cycle 0, a TLP's header is on
``fab_hdr`` at most 12 ``core_clk`` cycles after cycle 0 of its last beat
(defined under Lane ports). The block accepts one beat per ``rx_fclk`` cycle
on every lane and never runs out of credits at full line rate, as long as
the TLPs average at least 16 dwords over any 32 consecutive TLPs, the
credit limits and regions are at their reset values, and the fabric holds
every ready input high. For P and Cpl TLPs in turn the same holds with
``REGION_P`` and ``REGION_NP`` at 984 and 40, 1000 and 64, or 1024 and 72.
At other region settings the rate is not specified, and small P or Cpl
regions run out of credits at line rate.

Credit ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``cr_ph``, ``cr_nph``, ``cr_cplh``
     - 9
     - header credits allocated, cumulative, mod 512, Gray coded
   * - ``cr_pd``, ``cr_npd``, ``cr_cpld``
     - 10
     - data credits allocated, cumulative, in units of four data credits
       (64 bytes), mod 1024, Gray coded
   * - ``cr_ready``
     - 1
     - credits are valid and the link layer may send

The counters are launched by ``core_clk`` registers and are asynchronous at
the link layer. While ``cr_ready`` is high, each counter moves by at most one
code per ``core_clk`` cycle, so any sample taken within the 800 ps bus skew
reads a value that the counter held. After a restart each header counter
equals its header limit and each data counter equals its region size in
64-byte units.

A header credit is freed when a header leaves on ``fab_hdr`` or when a TLP is
dropped. Data credits (one per quad) are freed when a quad leaves on
``fab_data`` or, for a dropped TLP, all at once. Freed credits are summed per
counter, and each counter steps by one code in each cycle in which its sum is
at least one step. Data credits are summed in quads and returned in steps of
four, so up to three freed quads of a class can wait for later frees, even
after all of its TLPs have left. The region sizes allow for them (see
Register map), so the link layer can always send a TLP with up to 128 dwords
of payload to a class that holds no TLP. A malformed TLP whose Length asks
for more data credits than its region less three quads may wait for them
forever once a smaller TLP of its class has left.

Register map
------------

The AHB-Lite slave is on ``hclk``. It takes single 32-bit accesses
(``ahb_hsize`` = 2). Transfers with ``ahb_htrans`` IDLE or BUSY get an OKAY
response with no effect. A NONSEQ or SEQ access with another size, to an
unmapped address, or that a register refuses gets the two-cycle ERROR
response and has no effect. The ERROR response may follow wait states.
``ahb_hrdata`` is zero in every cycle in which no
read data is returned.

Reads of registers in the ``hclk`` domain answer with no wait state, and
writes to them with one. They work while the core is in reset. Core registers are reached through a request and
acknowledge handshake between the clocks and answer with wait states. An
access to a core register while the core is in reset, or that is pending when
a core reset arrives, ends with an ERROR response. An access that completes
within three ``core_clk`` cycles plus three ``hclk`` cycles after
``core_rst_n`` falls can still end normally. Reads of write-only bits
return 0. Addresses are byte addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - hclk
     - RO
     - 0x5258_0001
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - hclk
     - RO
     - see text
     - bit 0 ``cr_ready``, bit 1 core in reset, bits 5:2 lane N held in
       reset by its own reset or the core reset (bit 2+N), each synchronized
       into ``hclk``
   * - 0x010
     - ``HDR_LIMIT_P``
     - hclk
     - RW
     - 256
     - P header credits, 1 to 256
   * - 0x014
     - ``HDR_LIMIT_NP``
     - hclk
     - RW
     - 256
     - NP header credits, 1 to 256
   * - 0x018
     - ``HDR_LIMIT_CPL``
     - hclk
     - RW
     - 256
     - Cpl header credits, 1 to 256
   * - 0x020
     - ``REGION_P``
     - hclk
     - RW
     - 1024
     - P payload region in quads, bits ``[11:3]``, bits ``[2:0]`` read 0
   * - 0x024
     - ``REGION_NP``
     - hclk
     - RW
     - 64
     - NP payload region in quads, as ``REGION_P``
   * - 0x028
     - ``REGION_CPL``
     - hclk
     - RO
     - 960
     - 2048 minus ``REGION_P`` minus ``REGION_NP``
   * - 0x100
     - ``ERR_MALFORMED``
     - core
     - RW
     - 0
     - count of malformed TLPs, 16 bits, saturating; any write clears it
   * - 0x104
     - ``ERR_ECRC``
     - core
     - RW
     - 0
     - count of ECRC errors, as above
   * - 0x108
     - ``ERR_PARITY``
     - core
     - RW
     - 0
     - count of parity errors, as above
   * - 0x10C
     - ``ERR_POISONED``
     - core
     - RW
     - 0
     - count of poisoned TLPs, as above
   * - 0x110
     - ``ERR_OVERFLOW``
     - core
     - RW
     - 0
     - count of lane FIFO overflows, as above
   * - 0x120
     - ``LOG_STATUS``
     - core
     - RW
     - 0
     - bit 0 log valid (write 1 to clear it and re-arm the log), bits 7:4
       class of the logged TLP (bit 4 malformed, 5 ecrc, 6 parity,
       7 poisoned)
   * - 0x124 to 0x130
     - ``LOG_HDR0`` to ``LOG_HDR3``
     - core
     - RO
     - 0
     - header dwords 0 to 3 of the logged TLP

A write to a read-only register (``ID``, ``STATUS``, ``REGION_CPL``,
``LOG_HDR0`` to ``LOG_HDR3``) is refused. A write to ``HDR_LIMIT_X`` outside
1 to 256 is refused. A write to ``REGION_P`` or ``REGION_NP`` is refused when
it would make any region, ``REGION_CPL`` included, smaller than 40 quads (so
``REGION_P`` plus ``REGION_NP`` at most 2008). A region must hold a 128-dword
payload (32 quads) above the three quads that its data counter can hold back.
A region write with any of bits ``[31:12]`` set is refused. Bits ``[2:0]`` of
a region write are ignored, so regions come in steps of eight quads. With a
region boundary at an odd multiple of four quads, P and Cpl TLPs in turn
would lose line rate.

The P region starts at quad 0, NP at ``REGION_P`` and Cpl at ``REGION_P`` plus
``REGION_NP``. Each is a circular range of quads.

Error counting and the log:

* Every dropped TLP adds one to the counter of its class, even when several
  TLPs are dropped in one cycle. A counter stays at 0xFFFF once there.
* A lane FIFO overflow adds one to ``ERR_OVERFLOW`` and starts a restart.
  ``ERR_OVERFLOW`` adds one for each restart that an overflow starts, however
  many lanes overflow.
  An overflow is a lane word that is overwritten before it is read.
* The log holds the first dropped TLP after it was last cleared: its class
  and its first dword slots from the start, up to the header size that
  Fmt[0] gives (3 or 4). A gap dword inside the TLP, a dword not received
  and dword 3 of a 3-dword header read 0. When several TLPs are
  dropped in one cycle, the oldest is logged.
* A write that clears a counter in the same cycle as an increment leaves the
  counter at the increment. A write to a core register takes effect after the
  AHB transfer has completed, within four ``core_clk`` cycles plus one
  ``hclk`` cycle.
* Clearing the log also clears ``LOG_HDR0`` to ``LOG_HDR3`` and the class
  bits.

Test ports
----------

``test_mode`` selects ``scan_clk`` for every clock of the block. ``scan_en``
shifts the 16 scan chains from ``scan_in`` to ``scan_out``. In functional
operation both are held at 0.
