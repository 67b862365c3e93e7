# rxtl ORFS configuration

RXTL_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = rxtl
export DESIGN_NICKNAME = rxtl
export PLATFORM        = asap7

# Sources
ifneq ($(wildcard design.json),)
export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export SDC_FILE = constraints/rxtl_func.sdc
export RXTL_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners
# Synthesis maps at SS. Repair sees both corners, so hold is fixed at FF.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops, clock buffers, ties and fill are LVT. SLVT is
# left to critical logic gates (RXTL_DONT_USE in flow.mk bars the rest).
export ASAP7_USE_VT          = LVT RVT SLVT
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
# FSM recoding is off, so state registers keep the RTL encoding and names.
# One-hot recoding gave u_arb.last a third bit and left state[0] naming a
# different flop than in the RTL.
export SYNTH_ARGS            = -noabc -nofsm
export ABC_AREA              = 0
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 941
# The header and write queues are register arrays of up to 4,608 bits, meant
# as flops. synth_names.tcl maps them before the memory passes.
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_CANONICALIZE_TCL = $(RXTL_FLOW_DIR)/synth_names.tcl
export POST_SYNTH_TCL        = $(RXTL_FLOW_DIR)/scan_enable.tcl

# Floorplan
# Repair before placement sees no wires. On 2,000 endpoints it ran past ten
# minutes without closing them, so only the mapper's buffers are removed
# here, as timing-driven placement does anyway.
export REMOVE_ABC_BUFFERS  = 1
# The outline is fixed: 53.5% utilization of the synthesis of the RTL of
# commit 8f815f5 (r33: cells 24,920.0 um2, scan swap 2,355.8 um2, macros
# 20,572.4 um2), so that the netlist can still grow by half a point within
# the tolerance of the 53% target, 1.4 times as tall as wide, rounded up to
# sites and rows, with a 2.16 um core margin. Die 257.094 x 358.290 um =
# 92,114 um2. outline.tcl sets DIE_AREA and CORE_AREA from these before the
# floorplan is initialised and stops if a later netlist is off 53% by more
# than the floorplan check's tolerance.
export RXTL_CORE_AREA      = 2.160 2.160 254.934 356.130
export RXTL_DIE_AREA       = 0 0 257.094 358.290
export RXTL_UTILIZATION    = 0.53
export RXTL_UTILIZATION_TOLERANCE = 1.0
export RXTL_ASPECT         = 1.4
export PRE_FLOORPLAN_TCL   = $(RXTL_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(RXTL_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RXTL_FLOW_DIR)/macros.tcl
export RXTL_CHANNEL        = 14.0
export RXTL_HEADER_GAP     = 20.0
# Stacked header macros stand one M4 pitch apart. Abutting, each lower
# macro's wide M4 blockage stood 48 nm from the upper one's rd_out[0] pin,
# against 72 nm for wide metal, and the router left four such markers (r29).
export RXTL_HEADER_STACK_GAP = 0.048
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(RXTL_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY         = 0.55
# The densest worker boxes of r22 hold small gates (AO21x1, AND3x1, INVx1
# and the like at 45 to 51 pins per um2), and they set both the router's M2
# markers and its worst memory batch. One site of padding in global
# placement weighs most on those cells (r23).
export GLOBAL_PLACEMENT_ARGS = -pad_right 1
export PRE_IO_PLACEMENT_TCL  = $(RXTL_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(RXTL_FLOW_DIR)/scan_stitch.tcl
export RXTL_SCAN_CHAINS      = 16
export RXTL_CORE_CHAINS      = 11

# Clock tree
# Port budgets count from the built tree, so timing repair waits for
# post_cts.tcl, which reads the SDC again.
export SKIP_CTS_REPAIR_TIMING   = 1
export PRE_CTS_TCL              = $(RXTL_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL             = $(RXTL_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST             = BUFx12_ASAP7_75t_L
# The lane trees are built by lane_tree.tcl and skipped here. Without
# -no_insertion_delay the builder delays a register tree to match the gated
# branches beside it, which put the lane capture flops at 262 ps and lane
# capture hold at -147 ps at SS (r17).
# Branch buffers go where the H-tree puts them, and the detailed placer moves
# them off the SRAMs. The builder's own obstruction handling shifted them
# along the branch instead, which left leaf wires of up to 180 ps into the
# payload channels and 148.5 ps of skew at SS (r19 tree trials: 85.8 ps).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                  -no_insertion_delay -no_obstruction_aware
# core_tree.tcl builds the core_clk tree and the builder skips it. Each level
# halves its pins into groups of at most its fanout, and leaf groups also to
# at most 30 um across, which keeps a leaf from straddling a header column.
# On r32's placement this gives 1,084 leaf buffers and 14 more for the SRAM
# clock pins, 64 branch groups, four quadrant groups and one root group at
# the middle of the sinks, fed from the select at the port by one trunk
# buffer. Each branch group is split between two buffers side by side, and
# each quadrant and root group among four, each driving its part of the
# group on a net of its own (128 branch, 16 quadrant and 4 root buffers):
# the wires, not the pins, load these levels, and on the routed r31 block a
# quadrant net of 16 branch buffers reached its near ones at 40.3 ps and its
# far ones at 92.1 ps. On r32's placement, timed on a global route, this
# plan reached the flops at 414.6 ps against 438.2 ps unsplit
# (runs/r32_core_tree_split.rst). No hop reaches the 200 um repeater step;
# a second trunk buffer gained 3 ps there (r32d) and is not used. Each of
# the builder's nine levels took 40 to 50 ps at SS, so four strong levels
# replace them.
# The trunk, root, quadrant and branch buffers (149 cells) are SLVT. With
# them in LVT the flops were reached at up to 361 ps at SS, with the trunk
# wires at the routing rule's RC on the r21 placement. The leaf buffers and
# the select are SLVT too: on the routed r29 block, with them in LVT, the
# latest flop was reached at 362.9 ps against 350, the select taking 29.4 ps
# and its leaf buffer 45.6 ps at SS. That adds about 1,250 SLVT cells, about
# half a point of the cell count.
export RXTL_CORE_FANOUTS      ?= 28 20 32 16
# Buffers side by side at each group's centre, each driving a part of the
# group's members on a net of its own, level by level (core_tree.tcl)
export RXTL_CORE_SPLITS       ?= 1 2 4 4
export RXTL_CORE_MASTERS      ?= BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export RXTL_CORE_TRUNK_MASTER ?= BUFx24_ASAP7_75t_SL
export RXTL_CORE_SELECT_MASTER ?= AO21x2_ASAP7_75t_SL
export RXTL_CORE_TRUNK_STEP   ?= 200
export RXTL_CORE_LEAVES       ?= hand
export RXTL_CORE_LEAF_SPAN    ?= 30
# Clock wire estimate after the tree, in post_cts.tcl and shift_hold.tcl:
# the platform's M7 layer RC, on which the core trunk routes. With M5 in the
# shift step instead, r22's func hold at FF read -12.37 ps on 51 endpoints
# that post_cts.tcl had repaired.
export RXTL_CLOCK_WIRE_RC      = -resistance 1.25311E-02 -capacitance 1.47030E-01
export HOLD_SLACK_MARGIN        = 15
export SETUP_SLACK_MARGIN       = 0
# Setup repair after the tree took the frozen RTL from -201.98 to -31.19 ps
# in 102 minutes (r14).
export RXTL_CTS_SETUP_REPAIR   ?= 1
export RXTL_CTS_HOLD_REPAIR    ?= 1
# Setup repair works on the worst 5% of the failing endpoints. With thousands
# of endpoints failing by hundreds of ps, a full pass over all of them costs
# hours and gains little that an RTL change does not.
export TNS_END_PERCENT          = 5
export RXTL_HOLD_BUFFER_PERCENT = 20
export RXTL_HOLD_ARGS          ?=
# In the shift mode every clock select passes scan_clk, so the crossings of
# func become same-clock paths between tree branches, and their hold is real
# (r17 sign-off: -251.8 ps at SS into synchronizer first stages).
# shift_hold.tcl repairs it on the tree database and stops if func setup
# loses more than the tolerance (ps) at a corner or a func hold miss appears.
export RXTL_SHIFT_SDC                   = constraints/rxtl_shift.sdc
export RXTL_SHIFT_HOLD_REPAIR          ?= 1
export RXTL_SHIFT_HOLD_SETUP_TOLERANCE ?= 1
# Repair in the shift mode keeps off nets whose func setup slack is under
# the guard (ps). At 0 it spares the paths that already fail func setup. On
# the r19 tree database a guard of 400 ps held back 147,688 nets and left
# shift hold at -138.1 ps at SS, against +14.5 ps with 0.
export RXTL_SHIFT_HOLD_SETUP_GUARD     ?= 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Repair after global routing and antenna repair after detailed routing
# are part of every sign-off build. The router runs its own iterations to
# the end.
export SKIP_INCREMENTAL_REPAIR      ?= 0
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 0
export PRE_GLOBAL_ROUTE_TCL         = $(RXTL_FLOW_DIR)/pre_grt.tcl
export RXTL_GRT_SETUP_ITERATIONS   ?= 400
export RXTL_GRT_SETUP_MARGIN       ?= 40
# The router saves the database after each iteration (pre_route.tcl), so a
# route cut off with the machine resumes from its last iteration.
export PRE_DETAIL_ROUTE_TCL = $(RXTL_FLOW_DIR)/pre_route.tcl
export RXTL_ROUTE_SNAPSHOTS ?= 1

# ECO
# The global and detailed route read none of this section, so its settings
# rename the ECO and the stages after it but not the route.
# The timing ECO (eco.tcl) first balances core_clk on the extracted wires
# (eco_skew.tcl) where its skew is over the aim: 5 ps under the
# specification's 80 ps at SS, for the difference between the ECO's timing
# with every corner loaded and the figures' own run at SS alone. No leaf
# buffer may bring its registers within the guard (ps) of the latest
# arrival, so insertion stays where the tree put it.
export RXTL_ECO_SKEW_TARGET ?= 75
export RXTL_ECO_SKEW_GUARD  ?= 2
# The ECO's shift step (eco_shift.tcl) keeps hold buffers off nets under
# each guard in turn (ps of func setup slack) until func setup gains no
# more than RXTL_ECO_SHIFT_NEW_FAILS failing endpoints, with its worst slack
# held within RXTL_SHIFT_HOLD_SETUP_TOLERANCE. On r34, with none allowed,
# every guard failed on two endpoints of the error log's read data
# (u_err_log.reg_rdata[14] and [15], new at -5.07 and -5.00 ps) while every
# other func slack stayed as it was; make trim follows the ECO for misses
# of that size.
export RXTL_ECO_SHIFT_HOLD_GUARDS ?= 30 60 120
export RXTL_ECO_SHIFT_NEW_FAILS   ?= 5

# Finish
# The kit's SRAMs have no layout, so they stay empty cells in the GDS.
export GDS_ALLOW_EMPTY      = fakeram.*
export PRE_FINAL_REPORT_TCL = $(RXTL_FLOW_DIR)/final_rc.tcl
