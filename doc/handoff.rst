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

The figures below come from 4_cts.odb of run r19 (sha1
``de7b4b9cbcc62480``), the clock tree database of the RTL of commit eaf51a7
with the lane trees of flow/lane_tree.tcl and hold repair. Clocks are
propagated through 2,960 clock tree buffers and the parasitics are
placement estimates with the platform's layer RC. The lane, capture and
credit tables are copied from the tables.rst that scripts/figures.py wrote
for that database. The routed figures of r17 are in
runs/r17_first_full_pass.rst.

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
     - 164.8
     - 96.1
     - 4.9
     - 4.8
     - 145
     - 100 to 450
   * - 1
     - ``rx_fclk1``
     - 1000
     - 164.9
     - 97.2
     - 17.0
     - 14.1
     - 145
     - 100 to 450
   * - 2
     - ``rx_fclk2``
     - 1000
     - 161.3
     - 94.6
     - 6.7
     - 7.9
     - 145
     - 100 to 450
   * - 3
     - ``rx_fclk3``
     - 1000
     - 169.3
     - 99.0
     - 7.1
     - 7.3
     - 145
     - 100 to 450

The input window is the interval after the forwarded edge in which lane data
is valid at the pins. Every lane tree misses its 120 ps limit at SS by 41 to
49 ps and meets it at FF. Insertion counts the FIFO entry flops behind their
gate clones, and the capture flops themselves sit at 127 to 132 ps in lane
0. No lane tree is balanced to ``core_clk`` (threshold 271.1 ps at SS, half
of the 542.3 ps mean ``core_clk`` latency).

The ``core_clk`` tree reaches 28,430 sinks, all 14 SRAM clock pins among
them, and misses its insertion limit at both corners and its skew limit at
SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - Latency (ps)
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 514.7 to 599.3
     - 599.3
     - 84.6
   * - FF
     - 336.6 to 414.1
     - 414.1
     - 77.5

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
     - 428.4
     - 23.1
     - ``g_lane[0].u_capture.data[13]$_DFF_P_/D``
     - ``g_lane[0].u_capture.valid$_SDFF_PP0_/D``
   * - 0
     - FF
     - 494.8
     - 42.7
     - ``g_lane[0].u_capture.data[13]$_DFF_P_/D``
     - ``g_lane[0].u_capture.valid$_SDFF_PP0_/D``
   * - 1
     - SS
     - 396.5
     - 17.2
     - ``g_lane[1].u_capture.data[84]$_DFF_P_/D``
     - ``g_lane[1].u_capture.valid$_SDFF_PP0_/D``
   * - 1
     - FF
     - 477.4
     - 37.7
     - ``g_lane[1].u_capture.data[84]$_DFF_P_/D``
     - ``g_lane[1].u_capture.valid$_SDFF_PP0_/D``
   * - 2
     - SS
     - 411.9
     - 34.0
     - ``g_lane[2].u_capture.data[118]$_DFF_P_/D``
     - ``g_lane[2].u_capture.valid$_SDFF_PP0_/D``
   * - 2
     - FF
     - 487.1
     - 49.8
     - ``g_lane[2].u_capture.data[118]$_DFF_P_/D``
     - ``g_lane[2].u_capture.valid$_SDFF_PP0_/D``
   * - 3
     - SS
     - 418.2
     - 25.6
     - ``g_lane[3].u_capture.mark[0]$_DFF_P_/D``
     - ``g_lane[3].u_capture.valid$_SDFF_PP0_/D``
   * - 3
     - FF
     - 489.8
     - 42.6
     - ``g_lane[3].u_capture.mark[0]$_DFF_P_/D``
     - ``g_lane[3].u_capture.valid$_SDFF_PP0_/D``

The paths from the 145 input ports of each lane end at 145 endpoints, all
of them capture flops of that lane. Hold is met although the lane insertion
is above the 100 ps minimum input delay, because hold repair after the clock
tree put delay on the lane data inputs.

Credit ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bus
     - Corner
     - Bits
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Late spread (ps)
   * - ``cr_cpld``
     - FF
     - 10
     - 368.5
     - 475.3
     - 106.8
     - 46.0
   * - ``cr_cpld``
     - SS
     - 10
     - 585.6
     - 786.4
     - 200.8
     - 102.0
   * - ``cr_cplh``
     - FF
     - 9
     - 360.0
     - 449.7
     - 89.7
     - 28.1
   * - ``cr_cplh``
     - SS
     - 9
     - 567.3
     - 729.4
     - 162.1
     - 63.0
   * - ``cr_npd``
     - FF
     - 10
     - 362.9
     - 458.6
     - 95.7
     - 34.5
   * - ``cr_npd``
     - SS
     - 10
     - 576.3
     - 746.8
     - 170.5
     - 71.5
   * - ``cr_nph``
     - FF
     - 9
     - 361.0
     - 451.8
     - 90.8
     - 30.0
   * - ``cr_nph``
     - SS
     - 9
     - 569.3
     - 723.6
     - 154.3
     - 56.4
   * - ``cr_pd``
     - FF
     - 10
     - 366.5
     - 470.9
     - 104.4
     - 43.5
   * - ``cr_pd``
     - SS
     - 10
     - 578.9
     - 780.4
     - 201.5
     - 102.3
   * - ``cr_ph``
     - FF
     - 9
     - 361.1
     - 452.9
     - 91.8
     - 31.1
   * - ``cr_ph``
     - SS
     - 9
     - 569.7
     - 727.0
     - 157.3
     - 59.6
   * - ``cr_ready``
     - FF
     - 1
     - 550.2
     - 652.7
     - 102.5
     - 0.0
   * - ``cr_ready``
     - SS
     - 1
     - 884.6
     - 1068.0
     - 183.4
     - 0.0

``cr_ready`` arrives 1,068.0 ps after the ``core_clk`` edge at SS, 268 ps
after its 800 ps bound, because its register is clocked at about 600 ps.
The counters are within their limits.

Cells and utilization
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 4_cts.odb
   * - standard cells counted
     - 212,641
   * - SLVT, LVT, RVT
     - 4.71%, 17.64%, 77.64%
   * - fill, tap and decap cells left out
     - 10,980
   * - standard-cell area
     - 30,662.6 um2
   * - core area less macros
     - 88,396.5 um2 less 20,572.4 um2
   * - utilization
     - 45.21%
   * - cells and macros over the core
     - 57.96%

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

The figures above rest on placement parasitics of a database that was not
routed. Rerun the driver on 6_final.odb for the sign-off values.
