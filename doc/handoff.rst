Hand-off figures
================

The hand-off figures describe the parts of ``rxtl`` that the blocks around it
depend on: the clock trees, the timing of the four lane inputs at their
capture flops, the credit counters seen by the link layer, and the cell mix
and utilization of the layout. They are measured in the functional mode
(constraints/rxtl_func.sdc) on one database of the flow, with one Liberty
corner loaded per OpenROAD session. Every table below names its database and
corner.

Measurement
-----------

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
   * - SS
     - the platform's ``WC_NLDM_LIB_FILES`` for LVT, RVT and SLVT, and the
       typical views of both SRAM macros
   * - FF
     - the platform's ``BC_NLDM_LIB_FILES`` for LVT, RVT and SLVT, and the
       typical views of both SRAM macros

A placed or CTS database gets its parasitics from ``estimate_parasitics
-placement`` with the platform's layer RC. A routed database is extracted
once with OpenRCX and the platform's rules, and every session on it reads
the same SPEF. Clocks are propagated when the database holds a clock tree.
On a database without one the clocks stay ideal, and the tree figures are
reported as not measured.

The figures are defined as follows.

* The latency of a sink is the late arrival of the rising clock edge at its
  clock pin, counted from the clock port, with the derates of the SDC.
* Insertion is the largest latency over a clock's sinks. Skew is the largest
  minus the smallest latency over the sinks named in the limit. For
  ``core_clk`` these are all its sinks, the 14 SRAM clock pins included. For
  a lane they are its capture flops, which are found by the instance name
  ``g_lane[N].u_capture.``.
* A lane tree counts as balanced to ``core_clk`` when its insertion reaches
  half of the mean ``core_clk`` latency at the same corner.
* Capture slack is the worst setup and the worst hold slack over the paths
  from the ``rx_laneN_`` input ports. Every such path must end at a capture
  flop of lane N and be captured by ``rx_fclkN``.
* The skew of a credit bus is the window in which it can change. This is its
  latest late arrival minus its earliest early arrival, over both edges of
  every bit, counted from the ``core_clk`` edge at the port.
* The Vt mix counts standard cells by the suffix of their names (``_R``,
  ``_L`` and ``_SL``). Fill, tap and decap cells and the macros are left
  out.
* Utilization is the standard-cell area, taps included and fill and decap
  left out, over the core area less the macro area.

Limits
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Source
   * - ``core_clk`` insertion, skew
     - 350 ps, 80 ps
     - doc/plan.rst
   * - ``rx_fclkN`` insertion, capture skew
     - 120 ps, 20 ps
     - doc/plan.rst
   * - lane tree against ``core_clk``
     - not balanced
     - doc/plan.rst
   * - lane capture setup and hold slack
     - 0 ps or more
     - sign-off
   * - credit bus skew
     - 800 ps
     - doc/interface.rst
   * - credit latest arrival
     - 800 ps
     - ``set_max_delay`` in constraints/rxtl_func.sdc
   * - SLVT share of standard cells
     - 25%
     - README.rst

Results
-------

The figures below come from 4_cts.odb (sha1 ``a644a2e4420e831a``), the clock
tree database of the flow. Its netlist was synthesized from the RTL of
commit ``28e30ed``, so it does not yet hold the aligner change of commit
``042ec38``. Clocks are propagated through 2,990 clock tree buffers and the
parasitics are placement estimates.

Lane clocks
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lane
     - Clock port
     - Period (ps)
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Capture skew SS (ps)
     - Capture skew FF (ps)
     - Capture flops
     - Input window (ps)
   * - 0
     - ``rx_fclk0``
     - 1000
     - 261.8
     - 147.2
     - 5.8
     - 5.4
     - 145
     - 100 to 450
   * - 1
     - ``rx_fclk1``
     - 1000
     - 258.2
     - 149.9
     - 10.9
     - 10.8
     - 145
     - 100 to 450
   * - 2
     - ``rx_fclk2``
     - 1000
     - 259.7
     - 143.2
     - 7.1
     - 5.6
     - 145
     - 100 to 450
   * - 3
     - ``rx_fclk3``
     - 1000
     - 260.0
     - 143.7
     - 5.1
     - 4.0
     - 145
     - 100 to 450

The input window is the interval after the forwarded edge in which lane data
is valid at the pins. Every lane tree is more than twice its 120 ps limit at
SS and over it at FF. No lane tree is balanced to ``core_clk``, but the
margin is small at SS (261.8 ps against a threshold of 275.7 ps, half of the
551.4 ps mean ``core_clk`` latency).

The ``core_clk`` tree reaches 22,903 sinks, all 14 SRAM clock pins among
them, and misses both of its limits.

.. list-table::
   :header-rows: 1

   * - Corner
     - Latency (ps)
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 516.3 to 707.6
     - 707.6
     - 191.3
   * - FF
     - 331.0 to 496.9
     - 496.9
     - 165.9

Lane capture slack
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - Setup endpoint
     - Hold endpoint
   * - 0
     - SS
     - 402.3
     - 12.2
     - ``g_lane[0].u_capture.valid$_SDFF_PP0_/D``
     - ``g_lane[0].u_capture.mark[6]$_DFF_P_/D``
   * - 0
     - FF
     - 490.7
     - 35.7
     - ``g_lane[0].u_capture.valid$_SDFF_PP0_/D``
     - ``g_lane[0].u_capture.data[116]$_DFF_P_/D``
   * - 1
     - SS
     - 370.3
     - 21.4
     - ``g_lane[1].u_capture.mark[14]$_DFF_P_/D``
     - ``g_lane[1].u_capture.data[49]$_DFF_P_/D``
   * - 1
     - FF
     - 479.5
     - 34.5
     - ``g_lane[1].u_capture.mark[14]$_DFF_P_/D``
     - ``g_lane[1].u_capture.data[42]$_DFF_P_/D``
   * - 2
     - SS
     - 388.5
     - 28.9
     - ``g_lane[2].u_capture.data[107]$_DFF_P_/D``
     - ``g_lane[2].u_capture.valid$_SDFF_PP0_/D``
   * - 2
     - FF
     - 484.1
     - 36.4
     - ``g_lane[2].u_capture.data[107]$_DFF_P_/D``
     - ``g_lane[2].u_capture.valid$_SDFF_PP0_/D``
   * - 3
     - SS
     - 351.3
     - 23.5
     - ``g_lane[3].u_capture.valid$_SDFF_PP0_/D``
     - ``g_lane[3].u_capture.data[114]$_DFF_P_/D``
   * - 3
     - FF
     - 466.5
     - 42.9
     - ``g_lane[3].u_capture.valid$_SDFF_PP0_/D``
     - ``g_lane[3].u_capture.data[114]$_DFF_P_/D``

The paths from the 145 input ports of each lane end at 145 endpoints, all
of them capture flops of that lane. Hold is met although the lane insertion is well above the 100 ps minimum input
delay, because hold repair after the clock tree put delay on the lane data
inputs.

Credit ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bus
     - Skew SS (ps)
     - Latest SS (ps)
     - Skew FF (ps)
     - Latest FF (ps)
   * - ``cr_ph``
     - 171.2
     - 738.2
     - 102.6
     - 455.4
   * - ``cr_nph``
     - 171.8
     - 741.4
     - 102.2
     - 456.0
   * - ``cr_cplh``
     - 204.4
     - 769.4
     - 115.7
     - 467.6
   * - ``cr_pd``
     - 173.6
     - 739.7
     - 103.9
     - 456.2
   * - ``cr_npd``
     - 184.2
     - 751.8
     - 103.1
     - 455.8
   * - ``cr_cpld``
     - 183.7
     - 750.4
     - 109.1
     - 462.2
   * - ``cr_ready``
     - 167.6
     - 1077.6
     - 93.5
     - 641.8

Every bus is within its skew limit. ``cr_ready`` arrives 277.6 ps after the
800 ps bound at SS. Its register is clocked 525.7 ps after the ``core_clk``
edge and drives the pin through five buffers and an inverter. The counters
meet the bound with 31 ps to 62 ps to spare at SS.

Cells and utilization
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 4_cts.odb
   * - standard cells counted
     - 216,316
   * - SLVT, LVT, RVT
     - 5.96%, 15.59%, 78.45%
   * - fill, tap and decap cells left out
     - 10,799
   * - standard-cell area
     - 29,505.1 um2
   * - core area less macros
     - 85,249.8 um2 less 20,572.4 um2
   * - utilization
     - 45.62%
   * - cells and macros over the core
     - 58.74%

The last row is the measure that the outline is sized by (53% at the
floorplan).

Running the figures
-------------------

Run the driver from the top of the repository. Without ``--odb`` it takes
the latest of 6_final.odb, 5_route.odb, 4_cts.odb and 3_place.odb in
build/rxtl/results/asap7/rxtl/base::

   python3 scripts/figures.py --out build/figures

The driver copies the database into the output folder first, so a rerun of
the flow cannot change it during the measurement. It then runs
scripts/tree_figures.tcl, scripts/lane_capture.tcl and
scripts/credit_skew.tcl once for each corner and scripts/vt_mix.py once. Each
session prints every item as PASS or FAIL with its limit and ends with a
count. The driver writes each session's log, figures.json and tables.rst,
which holds the tables above for the database it measured. It exits with 0
when every item passes, 1 when an item fails and 2 when a session stops
before its count.

.. list-table::
   :header-rows: 1

   * - Option
     - Use
   * - ``--odb FILE``
     - measure another database
   * - ``--corners SS FF``
     - measure fewer corners
   * - ``--only tree lane credit vt``
     - run fewer scripts
   * - ``--limit NAME=VALUE``
     - replace a limit (``CORE_INSERTION_PS``, ``CORE_SKEW_PS``,
       ``LANE_INSERTION_PS``, ``LANE_SKEW_PS``, ``BALANCE_RATIO``,
       ``CAPTURE_SETUP_PS``, ``CAPTURE_HOLD_PS``, ``CREDIT_ARRIVAL_PS``,
       ``CREDIT_SKEW_PS``, ``SLVT_PCT``)

A full run on 4_cts.odb takes about 16 minutes with two threads. The Vt
count also reads a Verilog netlist without OpenROAD::

   python3 scripts/vt_mix.py --netlist build/rxtl/results/asap7/rxtl/base/1_2_yosys.v

tests/cases/vt_mix_slvt.v has three SLVT cells among eight and must fail.
tests/cases/vt_mix_edge.v has two among eight, which is exactly the limit,
and SLVT fill, tap and decap cells that must be left out, so it must pass.

Not yet measured
----------------

No routed database existed when these figures were taken, so every figure
above rests on placement parasitics. Rerun the driver on 6_final.odb for the
sign-off values.
