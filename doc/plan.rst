Chimneyswift-RXTL design plan
=============================

Chimneyswift-RXTL is one receive path of the transaction layer of a PCIe Gen5
x16 controller. TLPs arrive from the link layer, already LCRC-checked, on four
source-synchronous lanes of 128 data bits each. The block brings them into
``core_clk`` as 512-bit beats, finds up to four TLP starts per beat, checks
every header, keeps accepted TLPs in three queues on 14 SRAM macros, and sends
them to the fabric in PCIe producer-consumer order. Credits return to the link
layer as Gray counters. The block is one flat hard macro named ``rxtl`` in
ASAP7, at 1.0625 GHz, built with the OpenROAD flow scripts.

What the ports do is in :doc:`interface`. The signals between the units are in
:doc:`units`.

Data flow
---------

Data runs from the west edge to the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Clock
   * - ``rxtl_lane_capture`` (4)
     - capture flops next to the lane pins
     - ``rx_fclkN``
   * - ``rxtl_lane_fifo`` (4)
     - asynchronous FIFO with Gray pointers, both reset states crossed
     - ``rx_fclkN``, ``core_clk``
   * - ``rxtl_beat_merge``
     - reads the four FIFOs together, overflow check, flush and realignment
     - ``core_clk``
   * - ``rxtl_aligner``
     - up to four TLP starts per beat at any dword, header windows, payload
       realigned to quads, straddling TLPs
     - ``core_clk``
   * - ``rxtl_hdr_decoder`` (5)
     - format, type, length, parity and poisoned checks, one per piece of a
       beat
     - ``core_clk``
   * - ``rxtl_ecrc``
     - ECRC of several TLPs per beat
     - ``core_clk``
   * - ``rxtl_err_log``
     - error counters, error header log, core side of the register handshake
     - ``core_clk``
   * - ``rxtl_hdr_queue`` (3)
     - P, NP and Cpl header FIFOs on two macros each, ordering state
     - ``core_clk``
   * - ``rxtl_order_arb``
     - pick and advance over the three queue heads
     - ``core_clk``
   * - ``rxtl_payload_store``
     - eight payload macros, per-class regions, write queues, read-ahead
     - ``core_clk``
   * - ``rxtl_fab_out``
     - east header and payload channels, payload order FIFO
     - ``core_clk``
   * - ``rxtl_credit``
     - restart sequence, freed-credit sums, Gray counters, ``cr_ready``
     - ``core_clk``
   * - ``rxtl_ahb_regs``
     - AHB-Lite slave, credit limits, handshake to ``core_clk``
     - ``hclk``

A beat is cut into five pieces, each with its own header decoder. Piece 0
is the TLP carried in from earlier beats, and pieces 1 to 4 are the TLPs that
start in the beat. Four decoders are not enough, because a beat can end five
TLPs, for example a long TLP carried in followed by four 1-dword malformed
TLPs (:doc:`design_review`, row 16). The receive path packs the five results
into its four result slots and holds the fifth for one cycle (:doc:`units`).

Rate
----

The link delivers at most one beat of 16 dwords per ``rx_fclk`` cycle (16
dwords per ns). Every TLP also takes two gap dwords on the link (framing and
LCRC). For TLPs of 16 dwords or more on average, at most 16 / 18 = 0.89 TLPs
arrive per link beat, which is 0.84 per ``core_clk`` cycle because the core
clock is 6.25% faster. The header channel issues one header per cycle, so it
has 19% to spare.

Payload is at most 16 dwords per ns, or 3.76 quads per core cycle. A TLP of
128 payload dwords with a 3-dword header takes 133 link dwords, so sustained
payload is at most 128 / 133 x 3.76 = 3.62 quads per core cycle, plus one
partial quad per TLP. The payload channel carries four quads per cycle.
Payloads are packed quad after quad with no gap between TLPs, and headers
travel on their own channel, so a long write does not hold back the headers
of the short reads that follow it.

Lane FIFO depth
---------------

A lane word becomes readable in ``core_clk`` after its write pointer has passed
a two-flop synchronizer. It is read on the third core edge after the write,
which is at most 3 x 941.17 ps plus one core period of phase, 3.77 ns. The
beat merge also waits for the latest of the four lanes, which the link layer
keeps within 1.0 ns. A word written at time t is therefore read by t + 4.77
ns at the latest, while the lane writes a new word every 1.0 ns. Five entries
hold the words written at t to t + 4 ns, and the word of t + 5 ns overwrites
the first entry only after it was read, with 0.23 ns to spare. The depth is
therefore at least 5. The first synthesis chooses 5 or 6 (see runs/).

A write-side full flag is not used, because the read pointer reaches the write
side only after the same synchronizer round trip and the flag would fire at
line rate. Overflow is detected in ``core_clk`` in two ways: the synchronized
write pointer more than the depth ahead of the read pointer, and a lap bit
stored with each entry that must match the read pointer's lap bit.

Latency
-------

Cycle 0 is the ``core_clk`` edge at which the TLP's last beat is read from the
lane FIFOs. With the queues empty, the header must be on ``fab_hdr`` by
cycle 12.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Unit
     - Step
   * - 0
     - beat merge
     - beat register
   * - 1 to 5
     - receive path
     - start find, dword select, header windows, payload realignment, field
       checks, ECRC fold and compare, verdict register
   * - 6 to 10
     - header queue and arbiter
     - enqueue with the empty-queue bypass, ready register, pick and advance
   * - 11
     - east output
     - ``fab_hdr`` output register

The split of cycles within each group is given by the RTL. The measured
figure is in the README.

Memories
--------

Headers use six ``fakeram7_64x256`` macros (64 words of 256 bits), two per
class. Header entry e (0 to 255) of a class is in bank e[1], word e[7:2],
half e[0], so one word holds two headers. The macros have no write mask, so
headers are written in pairs from a staging register, and a lone header is
read from staging. The ordering state of each NP and Cpl entry is a barrier
(the P queue's tail pointer at its arrival, 9 bits) kept in flops next to the
macros.

Payload uses eight ``fakeram_256x128`` macros (256 words of 128 bits) in two
banks of four slices. One macro word is one 16-byte data credit, so the 2,048
words are exactly the 2,048 data credits of 32 KB. Quad Q is in slice Q[1:0],
bank Q[2], word Q[10:3], and every macro has its own address, so any eight
consecutive quads fall in eight different macros. Each class's payload is a
circular range of quads set by the credit-limit registers. Region bases and
sizes are multiples of four quads, so a group of four quads that wraps from a
region's end to its base still falls in four slices.

The kit ships no behavioural model of ``fakeram7_64x256``, and its model of
``fakeram_256x128`` ORs writes into the array. The project uses its own
models of both (tb/models/). Their Liberty views are typical only, so sign-off
derates them by 10%, and every figure that rests on them is an estimate.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree target
   * - ``core_clk``
     - 941.17 ps
     - insertion 350 ps or less, skew 80 ps or less, SRAM clock pins included
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 1000 ps
     - insertion 120 ps or less, skew 20 ps or less across the lane's capture
       flops, never balanced to ``core_clk``
   * - ``hclk``
     - 4000 ps
     - none beyond sign-off
   * - ``scan_clk``
     - 10000 ps
     - shift mode only

Every clock port passes a clock mux that selects ``scan_clk`` in test mode.
Setup uncertainty is 3% of each period (28.2 ps on ``core_clk``, 30 ps on the
lane clocks) and hold uncertainty 8 ps. On-chip variation is 5% early and late,
and 10% on the SRAM macros.

The lanes are timed against their forwarded clock at the pin. Data is valid
from 100 ps to 450 ps after the launching edge, so a capture flop has
1000 - 450 - 30 = 520 ps of setup window less its clock insertion, and hold
needs the 100 ps minimum input delay to exceed the lane's insertion delay plus
8 ps. Each lane tree is kept short (120 ps or less), and hold at the fast
corner is closed by delay on the data inputs, not by balancing the lane trees
to ``core_clk``.

The ``core_clk`` tree is built ahead of the tree builder (flow/core_tree.tcl).
The clock select sits at the port, and one trunk buffer drives the root
group at the middle of the sinks. Four levels of buffers split the sinks by
count and span, down to leaf buffers of at most 28 flops, and each SRAM
clock pin gets a leaf buffer of its own. Above the leaves the clock wires,
not the pins, load the nets, so each branch group is driven by two buffers
side by side and each quadrant and root group by four, each with a net of
its own (runs/r32_core_tree_split.rst). The trunk and branch nets route on M6
and M7 at minimum width and double spacing. The tree builder builds only
the ``hclk`` tree.

Resets are synchronous in every register, behind one reset synchronizer per
domain, because no ASAP7 scan flop has an asynchronous reset. Each domain can
be reset alone, and the reset state of each domain crosses to the domains
that must react to it.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - lane FIFO write pointer, ``rx_fclkN`` to ``core_clk``
     - Johnson count (one bit changes per write), two-flop synchronizer
   * - lane FIFO entries
     - qualified by the synchronized write pointer
   * - reset states: core to each lane and to ``hclk``, each lane to core
       and to ``hclk``
     - two-flop synchronizer
   * - ``cr_ready`` to ``hclk`` (STATUS)
     - two-flop synchronizer
   * - register access, ``hclk`` to ``core_clk`` and back
     - request and acknowledge toggles, data held
   * - credit limits, ``hclk`` to ``core_clk``
     - request and acknowledge toggles, limits held
   * - credit counters and ``cr_ready`` to the link layer
     - Gray, one code per cycle, ``set_max_delay`` 800 ps

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
at most 900 ps with ``set_false_path -hold``.

Floorplan
---------

The outline is 1.4 times as tall as it is wide. Its area is the standard-cell
area after the scan swap plus the macro area, over 0.53.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - six header macros, 33.25 x 46.8 um
     - 9,337
   * - eight payload macros, 16.72 x 84 um
     - 11,236
   * - standard cells with scan flops (estimate before synthesis)
     - 9,100
   * - core at 53% utilization
     - 55,990, about 200 x 280 um

All macro pins are on one vertical edge, on M4, so macros are placed only in
R0, MX, MY or R180. The payload macros are paired face to face across one
shared channel of at least 14 um. A narrower channel would get no well taps.
The header macros are not paired. Each has 520 signal pins on its 46.8 um
edge, and a face-to-face pair sends about 1,040 wires across the western
macro on M6, which has about 730 tracks over that height. The first global
route (r05) overflowed there, so every header macro faces west onto open core
with no other macro within 20 um (``RXTL_HEADER_GAP``).

.. list-table::
   :header-rows: 1

   * - Zone
     - Place and size
   * - payload row
     - along the south edge, one face-to-face pair per slice (bank 0 in MY on
       the left, bank 1 in R0 on the right), 4 x (2 x 16.72 + 14) = 189.8 um
       wide and 84 um tall. Each slice's write queue and read register sit in
       its channel.
   * - header columns
     - all six in R0. The east column (P bank 0, P bank 1 and NP bank 0 from
       the north edge down) stands against the east strip, 140.4 um tall. The
       west column (NP bank 1, Cpl bank 0 and Cpl bank 1 from the top down)
       stands 20 um further west and starts 14 um above the payload row. The
       two columns overlap by about 33 um in height, where the east column's
       pins face the 20 um gap.
   * - east strip
     - about 18 um wide above the payload row, output registers and the
       ``fab_`` pins
   * - lane strip
     - west edge above the payload row, about 25 um wide, four bands of about
       48 um, lane 0 at the north. Capture flops within a few um of their
       pins, FIFOs next to them. ``cr_`` pins on the west edge below lane 3.
   * - datapath
     - between the lane strip and the header columns: beat merge, aligner,
       decoders and ECRC, running east
   * - north edge
     - AHB pins, ``hclk`` and ``hresetn`` in the west half with the register
       block under them, ``core_clk`` and ``core_rst_n`` near the middle,
       scan pins in the east half

The payload read data and the east output bus cross the macros on M5 to M7.
Signals use M1 to M7. M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, macro grids on M5 over the
SRAMs, and M8 and M9 straps that are the block's supply pins. Static IR drop
is held to 3% of the supply per rail at the slow corner (18.9 mV at 0.63 V),
with 5 mW for each payload macro and 3 mW for each header macro.

Test
----

Scan uses ``SDFHx*`` flops, swapped in by an odb script after the floorplan
and stitched by location after global placement. Synchronizer first stages
keep their plain flops, so that no chain shifts into one. The swap finds them
in the netlist. A first stage takes exactly one register of another tree or
one reset port, and of its own tree only resets. It feeds exactly one register
of its own tree, and neither of the two reads its own output. The last two
rules keep out flops that capture a held crossing under control of their own
domain, such as ``u_regs.commit_due`` and a copy of the AHB transfer state,
which both capture ``u_err_log.reg_err``. scripts/check_floorplan.py applies
the same rules to the chains.

There are 16 chains: one for each lane tree, one for ``hclk`` and eleven for
``core_clk``, so no chain crosses a tree. The block has no clock gates. A lane
FIFO entry holds its word through a mux on its data input and takes a new one
only when the write selects it, so every lane flop is clocked straight from
the lane clock and only the scan flops read ``scan_en``. Before the clock tree
is built, flow/lane_tree.tcl copies each lane's clock select into eight
groups of its flops, and each copy drives one trunk buffer for each cluster
of flops. Every copy reads the lane's clock port and lane copies of the
select's enable and scan clock drivers, so ``test_mode`` chooses the clock as
the RTL mux does.

Verification
------------

The specification and a Python reference model (model/rxtl_ref.py) come
before the RTL. Two Murphi models check the ordering rules and the
pick-and-advance pipeline (:doc:`models`). The self-checking top-level
testbench (tb/) is written from :doc:`interface` alone. Its workload run prints
``FIGURE credit_stall_cycles`` and its latency run ``FIGURE
hdr_latency_cycles``, which the specification bounds to 0 and 12.
