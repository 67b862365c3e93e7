Integration guide
=================

``rxtl`` is a flat hard block of ASAP7 standard cells and 14 SRAM macros. Its
four lanes enter on the west edge, the fabric ports leave on the east edge,
and the register port, ``core_clk`` and the test ports are on the north
edge. Signal pins are on M4 (west and east) and M5 (north), and the supplies
are on the M8 and M9 straps that cover the block. This guide tells you how
to place, connect and time the block in the controller's top level. What the
ports do is specified in :doc:`interface`, and the figures of the layout are
in :doc:`handoff`.

The block is not signed off. The views described here were built from the
database of run r17 (6_final.odb), which has no timing repair after the
clock tree and carries routing violations (runs/r17_first_full_pass.rst).
You can use them to plan the top level and to try its scripts. Every figure
below names its run, and the known misses are listed at the end.

Hand-off views
--------------

``make handoff`` builds the views into build/handoff/ from
build/rxtl/results/asap7/rxtl/base/6_final.odb, after bringing the flow up to
date. To build them from another database as it stands, name it::

   make handoff HANDOFF_ODB=path/to/6_final.odb

The target runs scripts/handoff.py, which runs one OpenROAD session for the
abstract, the netlists, the pin list and the extraction
(scripts/handoff_views.tcl), one for each mode's constraints
(scripts/handoff_sdc.tcl) and one for each corner's timing model
(scripts/handoff_model.tcl). It checks every view after it is written,
prints each check as PASS or FAIL, and exits with 0 when every check passes,
1 when one fails (a net without routing, a missing supply pin or arc) and 2
when a step cannot run (a missing database, GDS or SDC, a session that stops
or runs out of time). ``make handoff-bad`` shows both failures, on
tests/cases/handoff_unrouted.def and on a database that does not exist, and
runs in ``make ci``. On the r17 database the target took 21 minutes with two
threads, 6 of them in the session that writes the abstract, netlists and
SPEF and 7 to 8 in each model session, and all of its 32 checks passed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rxtl.gds``
     - the layout, a copy of the flow's 6_final.gds
   * - ``rxtl.lef``
     - the abstract: outline, signal and supply pins, obstructions
   * - ``rxtl_SS.lib``, ``rxtl_FF.lib``
     - timing models of the ``func`` mode at SS and FF
   * - ``rxtl.v``
     - the netlist without fill, tap and other physical-only cells
   * - ``rxtl_pg.v``
     - the netlist with every cell and the ``VDD`` and ``VSS`` connections
   * - ``rxtl_nominal.spef``
     - parasitics of every signal net
   * - ``rxtl_func.sdc``, ``rxtl_shift.sdc``
     - the constraints of both modes at the block's ports
   * - ``pins.rst``, ``models.rst``
     - the pin table and the table of timing model arcs below
   * - ``MANIFEST``, ``logs/``
     - sizes of the views and the log of each session

Abstract
~~~~~~~~

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``.
Every layer that holds a shape anywhere in the block (M1 to M9 and the Vt
implant layers) is obstructed by one rectangle over the whole outline, so
the top level must not route over the block on any layer. Connect each
signal pin from outside the block edge. The pins are USE SIGNAL, clock pins
included, and carry no antenna data, because write_abstract_lef writes none.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, with the Liberty of one corner loaded, because with both corners
in one session the fast model gets the slow clock-to-output delays and
hides hold misses at the top. A session reads the database, the SPEF and
constraints/rxtl_func.sdc, with the clock tree counted as built (so the port
budgets count from the mean register clock arrival, as in the flow), and
propagates every clock.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Parasitics
   * - SS
     - the platform's ``WC_NLDM_LIB_FILES`` (LVT, RVT and SLVT) and the
       typical views of both SRAMs
     - ``rxtl_nominal.spef``
   * - FF
     - the platform's ``BC_NLDM_LIB_FILES`` (LVT, RVT and SLVT) and the
       typical views of both SRAMs
     - ``rxtl_nominal.spef``

The SDC puts a ``BUFx4_ASAP7_75t_R`` in front of every input. The sessions
leave it off the clock ports, because its delay would otherwise go into
every arc, while your own tree drives those pins. Data inputs keep it. ``test_mode`` and ``scan_en`` are held at 0, as in the
``func`` mode.

The arcs carry no on-chip variation. ``write_timing_model`` leaves the SDC's
derates out: on a netlist of four cells, a late derate of 1.5 changed the
path that ``report_checks`` printed and left the written model the same,
byte for byte. Derate the model at the top level as the block's constraints
do (5% early and late, 10% on the SRAMs), or keep that much margin on the
paths through its pins. Each clock pin carries ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs with the block's clock latency.

The table gives the arcs of the r17 models, written by scripts/handoff.py
(build/handoff/models.rst). For each group of ports it shows the range, over
the pins, of the larger of the rise and fall values. Setup and hold are
single values per pin, and clock-to-output delays are tables over the output
load, shown here at the smallest load (1.44 fF). scripts/handoff.py checks
that every port of each group has its arcs in both models. ``ahb_htrans[0]``
has none, because the slave does not read it (SEQ is taken as NONSEQ). There
is no model of the ``shift`` mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Arc
     - Corner
     - Pins
     - From (ps)
     - To (ps)
   * - lane 0
     - ``rx_fclk0``
     - hold rising
     - SS
     - 145
     - 162.7
     - 201.1
   * - lane 0
     - ``rx_fclk0``
     - hold rising
     - FF
     - 145
     - 102.3
     - 121.0
   * - lane 0
     - ``rx_fclk0``
     - setup rising
     - SS
     - 145
     - -159.2
     - -118.8
   * - lane 0
     - ``rx_fclk0``
     - setup rising
     - FF
     - 145
     - -95.2
     - -76.0
   * - lane 1
     - ``rx_fclk1``
     - hold rising
     - SS
     - 145
     - 135.2
     - 187.9
   * - lane 1
     - ``rx_fclk1``
     - hold rising
     - FF
     - 145
     - 87.4
     - 114.8
   * - lane 1
     - ``rx_fclk1``
     - setup rising
     - SS
     - 145
     - -146.7
     - -93.2
   * - lane 1
     - ``rx_fclk1``
     - setup rising
     - FF
     - 145
     - -89.2
     - -63.3
   * - lane 2
     - ``rx_fclk2``
     - hold rising
     - SS
     - 145
     - 133.2
     - 183.5
   * - lane 2
     - ``rx_fclk2``
     - hold rising
     - FF
     - 145
     - 86.3
     - 111.3
   * - lane 2
     - ``rx_fclk2``
     - setup rising
     - SS
     - 145
     - -142.7
     - -91.0
   * - lane 2
     - ``rx_fclk2``
     - setup rising
     - FF
     - 145
     - -86.2
     - -62.2
   * - lane 3
     - ``rx_fclk3``
     - hold rising
     - SS
     - 145
     - 141.1
     - 188.9
   * - lane 3
     - ``rx_fclk3``
     - hold rising
     - FF
     - 145
     - 89.2
     - 113.7
   * - lane 3
     - ``rx_fclk3``
     - setup rising
     - SS
     - 145
     - -148.8
     - -99.6
   * - lane 3
     - ``rx_fclk3``
     - setup rising
     - FF
     - 145
     - -88.7
     - -65.0
   * - ``fab_ready_*``
     - ``core_clk``
     - hold rising
     - SS
     - 3
     - 313.2
     - 330.7
   * - ``fab_ready_*``
     - ``core_clk``
     - hold rising
     - FF
     - 3
     - 208.1
     - 219.8
   * - ``fab_ready_*``
     - ``core_clk``
     - setup rising
     - SS
     - 3
     - -281.7
     - -266.1
   * - ``fab_ready_*``
     - ``core_clk``
     - setup rising
     - FF
     - 3
     - -193.2
     - -181.3
   * - ``fab_hdr*``, ``fab_data*``
     - ``core_clk``
     - rising edge
     - SS
     - 663
     - 552.9
     - 733.2
   * - ``fab_hdr*``, ``fab_data*``
     - ``core_clk``
     - rising edge
     - FF
     - 663
     - 324.1
     - 422.1
   * - ``ahb_*`` inputs
     - ``hclk``
     - hold rising
     - SS
     - 51
     - -115.4
     - 57.5
   * - ``ahb_*`` inputs
     - ``hclk``
     - hold rising
     - FF
     - 51
     - -53.6
     - 45.3
   * - ``ahb_*`` inputs
     - ``hclk``
     - setup rising
     - SS
     - 51
     - 281.7
     - 584.0
   * - ``ahb_*`` inputs
     - ``hclk``
     - setup rising
     - FF
     - 51
     - 137.9
     - 306.5
   * - ``ahb_*`` outputs
     - ``hclk``
     - rising edge
     - SS
     - 34
     - 259.3
     - 311.1
   * - ``ahb_*`` outputs
     - ``hclk``
     - rising edge
     - FF
     - 34
     - 141.8
     - 165.7
   * - ``cr_*``
     - ``core_clk``
     - rising edge
     - SS
     - 58
     - 548.5
     - 783.0
   * - ``cr_*``
     - ``core_clk``
     - rising edge
     - FF
     - 58
     - 321.8
     - 460.7

The lane hold arcs of r17 ask for data to stay 133.2 to 201.1 ps after
``rx_fclkN`` at the pins at SS, and 86.3 to 121.0 ps at FF, while the link
layer holds it for 100 ps. This is the lane capture hold miss of r17, seen
from the top. The ``fab_ready_*`` hold arcs (313.2 to 330.7 ps at SS) and
the 548.5 to 783.0 ps clock-to-output delays of the ``core_clk`` outputs
carry the block's ``core_clk`` insertion, which is why your ``core_clk``
sinks on the fabric side must be balanced to it (see Clocks).

Parasitics
~~~~~~~~~~

``rxtl_nominal.spef`` is extracted by OpenRCX with the platform's
rcx_patterns.rules and the platform's via resistances (setRC.tcl), as the
flow's final stage does. The rules hold a single process corner (model 0),
here named ``nominal``, so one SPEF serves both timing corners. The kit has
no worst-case or best-case RC rules, so RC variation is not covered by these
views. On r17 the SPEF is the flow's 6_final.spef but for its date line, and
rxtl.v is the flow's 6_final.v, byte for byte.

Constraints for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rxtl_func.sdc`` and ``rxtl_shift.sdc`` are the constraints of
constraints/ as OpenSTA writes them back, read with ideal clocks. They name
the block's ports and clocks only. The fabric and register budgets in
constraints/rxtl_func.sdc count from the mean arrival of ``core_clk`` or
``hclk`` at the block's registers (``at_mean_arrival``), and without a built
tree these come back as plain ``-clock`` budgets. The mean latency itself is
in the timing models.

They keep the clocks with their uncertainty, the case analysis of
``test_mode`` and ``scan_en``, the port delays, the 800 ps bound on the
credit outputs, the 900 ps bounds on the resets and scan ports, and the
bounds between the block's asynchronous clocks. They leave out what the top
level sets for itself: driving cells, loads, derates and propagated clocks.
Each exception carries the reason from constraints/ in a comment above it.
scripts/handoff.py fails a mode whose file names a pin inside the block or
holds an exception without a reason. The top must add:

* Its own clock sources, with the block's clock names or a mapping to them,
  and its own tree latency and uncertainty up to the block's clock pins.
* The lane inputs against each forwarded clock as it arrives with the data
  at the block's pins (the source-synchronous window under Clocks).
* Drivers and loads at the block's pins, and the derates of the top level.
* The link layer's synchronizers on the credit bus and ``cr_ready``, with
  the crossing into its clock bounded as the block bounds its own side
  (800 ps).
* Reset pulses that meet the minimum lengths under Resets.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* Antenna data. The abstract has no gate or diffusion areas for the pins.
* On-chip variation in the timing models, a timing model of the ``shift``
  mode, and power. The models have no leakage or internal power tables,
  and there is no power view.
* ``VDD`` and ``VSS`` as supply pins in the models. ``write_timing_model``
  lists them as input pins without arcs or capacitance.
* RC corners other than the nominal one.
* The SRAM layouts (see SRAM models below).
* Signal integrity. The SPEF holds coupling capacitance, but no crosstalk
  or noise analysis was run on the block.

Pins
----

Signal pins by edge and layer, from 6_final.odb of r17, written by
scripts/handoff.py (build/handoff/pins.rst) from the pin list of
scripts/handoff_views.tcl. Positions are the pin centres along the edge,
from the south-west corner of the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Pins
     - Layer
     - From (um)
     - To (um)
   * - west
     - ``cr_cpld``
     - output
     - 10
     - M4
     - 80.652
     - 85.932
   * - west
     - ``cr_nph``
     - output
     - 9
     - M4
     - 80.748
     - 85.548
   * - west
     - ``cr_ph``
     - output
     - 9
     - M4
     - 80.844
     - 86.028
   * - west
     - ``cr_npd``
     - output
     - 10
     - M4
     - 80.940
     - 85.644
   * - west
     - ``cr_pd``
     - output
     - 10
     - M4
     - 81.132
     - 86.124
   * - west
     - ``cr_cplh``
     - output
     - 9
     - M4
     - 81.420
     - 85.452
   * - west
     - ``cr_ready``
     - output
     - 1
     - M4
     - 83.436
     - 83.436
   * - west
     - ``rx_fclk3``
     - input
     - 1
     - M4
     - 139.692
     - 139.692
   * - west
     - ``rx_lane3_data``
     - input
     - 128
     - M4
     - 139.788
     - 153.708
   * - west
     - ``rx_lane3_mark``
     - input
     - 16
     - M4
     - 139.884
     - 153.420
   * - west
     - ``rx_lane3_valid``
     - input
     - 1
     - M4
     - 146.796
     - 146.796
   * - west
     - ``rx_rst3_n``
     - input
     - 1
     - M4
     - 150.636
     - 150.636
   * - west
     - ``rx_fclk2``
     - input
     - 1
     - M4
     - 207.180
     - 207.180
   * - west
     - ``rx_lane2_data``
     - input
     - 128
     - M4
     - 207.276
     - 221.196
   * - west
     - ``rx_lane2_mark``
     - input
     - 16
     - M4
     - 207.372
     - 220.908
   * - west
     - ``rx_lane2_valid``
     - input
     - 1
     - M4
     - 214.284
     - 214.284
   * - west
     - ``rx_rst2_n``
     - input
     - 1
     - M4
     - 218.124
     - 218.124
   * - west
     - ``rx_lane1_data``
     - input
     - 128
     - M4
     - 221.292
     - 281.772
   * - west
     - ``rx_lane1_mark``
     - input
     - 16
     - M4
     - 225.132
     - 281.388
   * - west
     - ``rx_rst1_n``
     - input
     - 1
     - M4
     - 260.364
     - 260.364
   * - west
     - ``rx_lane1_valid``
     - input
     - 1
     - M4
     - 261.708
     - 261.708
   * - west
     - ``rx_fclk1``
     - input
     - 1
     - M4
     - 269.388
     - 269.388
   * - west
     - ``rx_lane0_data``
     - input
     - 128
     - M4
     - 288.876
     - 302.892
   * - west
     - ``rx_fclk0``
     - input
     - 1
     - M4
     - 290.892
     - 290.892
   * - west
     - ``rx_lane0_mark``
     - input
     - 16
     - M4
     - 301.164
     - 302.604
   * - west
     - ``rx_lane0_valid``
     - input
     - 1
     - M4
     - 302.700
     - 302.700
   * - west
     - ``rx_rst0_n``
     - input
     - 1
     - M4
     - 302.796
     - 302.796
   * - north
     - ``hclk``
     - input
     - 1
     - M5
     - 60.396
     - 60.396
   * - north
     - ``ahb_hrdata``
     - output
     - 32
     - M5
     - 107.916
     - 119.244
   * - north
     - ``ahb_htrans``
     - input
     - 2
     - M5
     - 113.004
     - 116.748
   * - north
     - ``ahb_haddr``
     - input
     - 12
     - M5
     - 113.100
     - 119.820
   * - north
     - ``ahb_hreadyout``
     - output
     - 1
     - M5
     - 113.196
     - 113.196
   * - north
     - ``ahb_hsize``
     - input
     - 3
     - M5
     - 113.388
     - 118.956
   * - north
     - ``ahb_hwdata``
     - input
     - 32
     - M5
     - 113.676
     - 119.628
   * - north
     - ``ahb_hready``
     - input
     - 1
     - M5
     - 113.772
     - 113.772
   * - north
     - ``hresetn``
     - input
     - 1
     - M5
     - 114.444
     - 114.444
   * - north
     - ``ahb_hwrite``
     - input
     - 1
     - M5
     - 117.708
     - 117.708
   * - north
     - ``ahb_hsel``
     - input
     - 1
     - M5
     - 118.572
     - 118.572
   * - north
     - ``ahb_hresp``
     - output
     - 1
     - M5
     - 119.724
     - 119.724
   * - north
     - ``core_rst_n``
     - input
     - 1
     - M5
     - 123.852
     - 123.852
   * - north
     - ``core_clk``
     - input
     - 1
     - M5
     - 123.948
     - 123.948
   * - north
     - ``scan_out``
     - output
     - 16
     - M5
     - 135.852
     - 137.292
   * - north
     - ``scan_clk``
     - input
     - 1
     - M5
     - 137.388
     - 137.388
   * - north
     - ``test_mode``
     - input
     - 1
     - M5
     - 176.652
     - 176.652
   * - north
     - ``scan_in``
     - input
     - 16
     - M5
     - 251.916
     - 253.452
   * - north
     - ``scan_en``
     - input
     - 1
     - M5
     - 252.396
     - 252.396
   * - east
     - ``fab_data``
     - output
     - 512
     - M4
     - 86.220
     - 157.836
   * - east
     - ``fab_data_qvalid``
     - output
     - 4
     - M4
     - 125.868
     - 130.188
   * - east
     - ``fab_data_qstart``
     - output
     - 4
     - M4
     - 154.188
     - 166.956
   * - east
     - ``fab_hdr``
     - output
     - 128
     - M4
     - 157.164
     - 325.740
   * - east
     - ``fab_data_dwend``
     - output
     - 8
     - M4
     - 158.124
     - 167.148
   * - east
     - ``fab_data_qend``
     - output
     - 4
     - M4
     - 158.892
     - 166.860
   * - east
     - ``fab_hdr_type``
     - output
     - 2
     - M4
     - 185.868
     - 186.732
   * - east
     - ``fab_hdr_valid``
     - output
     - 1
     - M4
     - 185.964
     - 185.964
   * - east
     - ``fab_ready_cpl``
     - input
     - 1
     - M4
     - 318.732
     - 318.732
   * - east
     - ``fab_ready_np``
     - input
     - 1
     - M4
     - 321.708
     - 321.708
   * - east
     - ``fab_ready_p``
     - input
     - 1
     - M4
     - 326.316
     - 326.316

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um wide, with a
pitch of 5.4 um on M8 and 10.8 um on M9 for each net (flow/pdn.tcl). On r17
``VDD`` has 65 shapes on M8 and 23 on M9, and ``VSS`` 66 and 24. M8 and M9
carry no signal. Connect the top-level grid to the M9 straps over their
whole length.

Static IR drop was measured by the sign-off's ir check of r17 at SS
(0.63 V), with ideal supplies on the M9 pins and the power of the sign-off's
power analysis (0.200 W in all):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
     - Where
   * - ``VDD``
     - 17.1 mV
     - 2.72%
     - ``clkbuf_8_82__f_core_clock``, (160.3, 87.2) um
   * - ``VSS``
     - 4.49 mV
     - 0.71%
     - ``u_fab.entry_q[1190]``, (224.6, 84.8) um

The block's limit is 3% per rail. The drop of the top-level grid up to the
M9 straps comes on top of these figures, so budget it within what is left
(about 1.8 mV on ``VDD`` at 0.63 V).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Source at the top
     - Insertion in the block, SS and FF (r17)
   * - ``core_clk``
     - north edge
     - 941.17 ps
     - chip PLL
     - 580.2 ps and 372.0 ps, skew 120.3 ps and 100.9 ps
   * - ``rx_fclk0`` to ``rx_fclk3``
     - west edge, in each lane's band
     - 1000 ps
     - forwarded by the link layer with each lane
     - 241.3 to 251.9 ps and 133.4 to 142.5 ps, capture skew 4.3 to
       8.2 ps
   * - ``hclk``
     - north edge
     - 4000 ps
     - the register bus clock
     - not measured
   * - ``scan_clk``
     - north edge
     - 10000 ps
     - the tester, shift mode only
     - not measured

Every clock port passes a clock mux that selects ``scan_clk`` while
``test_mode`` is 1. The clocks are asynchronous to each other, and every
crossing inside the block is synchronized and bounded (doc/plan.rst).

What you may balance:

* ``core_clk`` can be balanced with the top level's own ``core_clk`` sinks
  that exchange data with the fabric ports. The block's fabric budgets count
  from its mean register clock arrival, and the timing models carry that
  latency in their arcs.
* ``hclk`` can be balanced freely. The register port has a 2000 ps budget
  in each direction.
* The lane clocks must not be balanced to ``core_clk``. Each ``rx_fclkN``
  is a forwarded clock that belongs to its lane's data: route it with the
  lane's 145 data, mark and valid pins and match the group at the block's
  pins. The block times lane data against the clock at its pin, valid from
  100 ps to 450 ps after the launching edge. Delay added to ``rx_fclkN``
  alone, at the top or to meet ``core_clk``, comes straight off capture
  hold.
* The credit outputs are asynchronous at the link layer and need no
  balancing to its clock (see below).

Resets
------

Every reset is active low and may be asserted at any time. Each is
synchronized in its own domain, so its effect starts within two cycles of
that domain's clock, and within three for ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone it does
   * - ``core_rst_n``
     - 20 ns, with ``core_clk``, ``hclk`` and every ``rx_fclkN`` running
     - clears every ``core_clk`` register and both pointers of all four
       lane FIFOs. Every accepted TLP is lost, ``cr_ready`` falls, the
       fabric outputs are idle from the fourth ``core_clk`` edge, and AHB
       accesses to core registers end with ERROR. A restart follows.
   * - ``rx_rstN_n``
     - 10 ns, with ``rx_fclkN`` and ``core_clk`` running
     - lane N drops its words and clears its capture flops and FIFO. The
       core drops the TLP in flight within four ``core_clk`` cycles and
       starts a restart. Queued TLPs still leave on the fabric ports.
   * - ``hresetn``
     - 20 ns, with ``hclk`` and ``core_clk`` running
     - returns the credit limits to their defaults and abandons an AHB
       access in progress. The core keeps the limits it loaded at its last
       restart.

The clocks named must run while the reset is low. The resets have no hold
check at the block and a 900 ps bound from the pin to the first
synchronizer stage.

Link layer
----------

Lanes
~~~~~

Each lane takes one 128-bit word per ``rx_fclkN`` cycle. The link layer
drives ``valid`` alike on all four lanes for each beat, launches the four
words of a beat within 1.0 ns of one another at the pins, and sends beats
only while ``cr_ready`` is high. Framing and parity are given in
:doc:`interface`.

Credits and ``cr_ready``
~~~~~~~~~~~~~~~~~~~~~~~~

The six credit counters (``cr_ph``, ``cr_nph``, ``cr_cplh`` of 9 bits,
``cr_pd``, ``cr_npd``, ``cr_cpld`` of 10 bits) count the credits allocated,
cumulatively and Gray coded. They leave ``core_clk`` registers and are
sampled asynchronously by the link layer. While ``cr_ready`` is high, each
counter moves by at most one code per ``core_clk`` cycle, and every bit
settles within 800 ps of the ``core_clk`` edge, so the link layer must
sample each bus through a synchronizer and may read any sample as a value
the counter held.

The link layer must follow these rules:

1. While ``cr_ready`` is low it sends nothing. A beat whose cycle 0 comes
   while ``cr_ready`` is low is dropped whole (:doc:`interface`, Lane
   ports).
2. A fall of ``cr_ready`` is a loss of all credits. It clears its
   consumed-credit counts.
3. After ``cr_ready`` rises, it reads every counter again before it sends.
   At that point each header counter equals its limit and each data counter
   the region size in 64-byte units.

``cr_ready`` falls for every restart: at ``core_rst_n``, at a lane reset
and at a lane FIFO overflow. New credit limits written over the register
port take effect only at the next restart.

Fabric
------

Headers leave one per ``core_clk`` cycle on ``fab_hdr`` with
``fab_hdr_valid``, and payloads follow on ``fab_data`` in header order,
four quads wide. Neither channel can be stalled cycle by cycle. The fabric
controls each class (P, NP, Cpl) with ``fab_ready_p``, ``fab_ready_np`` and
``fab_ready_cpl``:

* A header of a class may still appear in the first three cycles after a
  rising edge at which its ready is sampled low. From the fourth cycle on,
  none appears until the ready is sampled high again.
* Once a header has appeared, the fabric must take all of its payload
  quads, whatever the ready inputs do.
* Payload quads never appear before their header, and at most 16 headers
  are ahead of the payload stream.

The ordering rules, the quad format and the latency bound are in
:doc:`interface`.

Registers
---------

The AHB-Lite slave is on ``hclk`` with a 12-bit byte address
(``ahb_haddr[11:0]``), so the top-level decoder gives it a 4 KB window and
drives ``ahb_hsel``. It takes single 32-bit accesses. The register map
(credit limits, region sizes, error counters, error header log, status) is
in :doc:`interface`, under Register map.

Test
----

The ``shift`` mode shifts 16 scan chains from ``scan_in[15:0]`` to
``scan_out[15:0]`` on ``scan_clk`` while ``test_mode`` and ``scan_en`` are
both 1. Chains 0 to 3 hold the flops of ``rx_fclk0`` to ``rx_fclk3``, chain 4
those of ``hclk`` and chains 5 to 15 those of ``core_clk``, so no chain
crosses a tree. On r17 the chains hold 32,079 flops, the longest 2,583, and
the scan shift simulation passed on the routed netlist with no mismatch.
Tie ``test_mode`` and ``scan_en`` to 0 in functional operation.

``rxtl_shift.sdc`` times the shift mode: ``scan_clk`` at 10 ns, the
functional ports false, and the scan ports bounded by 900 ps from the pin to
the end of each chain. Capture, and the patterns of an ATPG tool, are not
constrained or tested.

SRAM models
-----------

The 14 SRAMs are the kit's ``fakeram7_64x256`` (six, headers) and
``fakeram_256x128`` (eight, payload). Their Liberty views are typical only,
so the block's constraints derate them by 10%, and every figure that rests
on them (``core_clk`` skew with the SRAM clock pins, paths into and out of
the macros, the SS and FF models) is an estimate. The kit has no layout for
them, so they are empty cells in rxtl.gds. The top level's GDS must supply
their layouts before a DRC or LVS of the chip.

Known misses
------------

These come from the README's open list and signoff/pending. Each one affects
the views above.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Run
     - Effect on the views
   * - setup at SS, no setup repair after the clock tree
     - -345.71 ps, 6,405 of 66,909 endpoints (placed: -154.05 ps in r14,
       -222.85 ps in r21, against -47 ps)
     - r17 sign-off
     - the models' internal paths do not close at 1.0625 GHz
   * - hold, no hold repair in r17
     - -135.5 ps at SS (904 endpoints), -53.4 ps at FF (3,561)
     - r17 sign-off
     - the lane input hold arcs are negative (see Lane capture in
       :doc:`handoff`)
   * - lane capture hold
     - -111.9 to -135.5 ps at SS, -29.7 to -41.9 ps at FF (+17.2 ps or more
       after the tree with hold repair in r19, not yet routed)
     - r17 final database
     - the top cannot close lane hold without delay on the data, which the
       block must provide
   * - ``core_clk`` insertion and skew
     - 580.2 ps and 120.3 ps at SS, against 350 ps and 80 ps
     - r17 final database
     - the fabric arcs carry the long insertion
   * - ``rx_fclkN`` insertion
     - 241.3 to 251.9 ps at SS, against 120 ps
     - r17 final database
     - as for lane capture hold
   * - ``cr_ready`` arrival
     - 897.6 ps after the ``core_clk`` edge at SS, against 800 ps
     - r17 final database
     - the link layer must allow the later arrival until it is fixed
   * - slew and capacitance
     - 734 pins over the slew limit on unbuffered ``test_mode`` nets, 7
       drivers over the capacitance limit
     - r17 sign-off
     - ``test_mode`` loads its pin with 108.8 fF in the SS model, so drive
       it with a strong buffer
   * - hold in the ``shift`` mode
     - -251.8 ps into a synchronizer's first stage
     - r17 sign-off
     - scan shift at the tester may fail at that flop
   * - detailed routing
     - 14,028 router violations (1,181 shorts), 12,763 sign-off markers
     - r17
     - rxtl.gds is not DRC clean
   * - LVS
     - 613 shorts, one of them between ``VDD`` and ``VSS``
     - r17 sign-off
     - rxtl.gds and rxtl_pg.v do not match, and the supply short must be
       gone before the top level's LVS
   * - rtl check on the routed netlist
     - 3 of 6 items, its synthesis predates the names-keeping change
     - r17 sign-off
     - none on the views
   * - cells counted by the size check
     - 177,522 against 350,000
     - r33 synthesis
     - none on the views
   * - outline
     - r17 is 255.636 x 356.4 um, the outline now fixed in flow/config.mk
       is 257.094 x 358.290 um
     - r17, flow/config.mk
     - the pin positions above will move in the next layout
   * - SRAM views
     - typical Liberty only, no layout
     - kit
     - figures on the SRAM paths are estimates, and the GDS holds empty
       SRAM cells
   * - RC corners
     - one process corner in the kit's extraction rules
     - kit
     - no worst-case or best-case SPEF
   * - three control mutants survive
     - payload store line 526, header queue line 200, east output line 415
     - mutants on commit eaf51a7
     - none on the views
