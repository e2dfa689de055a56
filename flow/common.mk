export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_ROOT)/build/flow/orfs
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))

export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# the clock period that both levels are implemented to, in ns: the 128 MHz grade's, which the one layout
# is closed at and the 115.2 MHz grade signed off on as well (Design plan, Clocking). The SDCs read it.
export PERIOD ?= 7.8125

# synthesis
# map at the slow corner, where timing closes
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(PERIOD) * 1000 }')
export REMOVE_ABC_BUFFERS = 1
# the clock gate wrappers instantiate sg13g2_slgcp_1, which the platform lists as dont_use
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# floorplan
# the planned placed area adds the buffers that repair_design will insert, as a percentage of the netlist's
export CORE_UTILIZATION = 52
export REPAIR_ALLOWANCE = 7
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export PIN_LAYER_V = Metal4

# placement
export PLACE_DENSITY = 0.60
# whether the other cells are placed again around the spare cells, held where they were created
export SPARE_GLOBAL_PLACEMENT ?= 0
# whether Metal2 is kept clear over the spare cells' open outputs through routing
export SPARE_OUTPUT_CLEARANCE ?= 0
export SCAN_COLUMN = 40
# Reset distribution (flow/scripts/reset_tree.tcl): each asynchronous reset gets a buffer tree of at
# most 8 loads a buffer, with sg13g2_buf_4 leaves, sg13g2_buf_8 inner levels and an sg13g2_buf_16 at
# its source, in place of fanout repair's chains of sg13g2_buf_1, which the metal fill's rise slowed
# past the recovery checks at 128 MHz (Design plan, Where the slack comes from).
export RESET_TREE_FANOUT = 8
export RESET_TREE_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# hard-block pins that take a reset, whose single-strength gates get a drive buffer (the top sets them)
export RESET_BLOCK_PINS ?=
# a single-strength register whose output slew exceeds this, in ns, takes the next drive strength,
# at placement and again on the global route
export REGISTER_DRIVE_SLEW = 0.5
export NUM_CORES ?= 8

# clock tree
# the fanout limit of 8 binds the tree, so leaf clusters take at most 8 sinks
# Leaves and inner levels take small buffers, and only the root the largest: a leaf of eight flop pins
# is about 40 fF, and sg13g2_buf_16 takes four times the internal power of sg13g2_buf_4 for it.
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_TREE_BUFFER = sg13g2_buf_8
export CTS_SINK_BUFFER = sg13g2_buf_4
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_WIRE_LAYER = Metal4
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.05
# inputs that the functional mode holds but repair after the tree leaves free, so that scan paths get hold repair too
export REPAIR_FREE_INPUTS ?= scan_en

# routing
# whether the clock trunks' rule is lifted while global routing takes the repaired nets again
export LIFT_TRUNK_RULES ?= 0
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export RCX_RULES = IHP_rcx_patterns.rules

# fill (Design plan, Fill)
# no fill of a level within this distance of its outline, by layer, in um
export FILL_EDGE ?= Activ 1.0 Metal1 1.0 Metal2 1.0 Metal3 1.0 Metal4 1.0 Metal5 1.0 TopMetal1 1.0 TopMetal2 1.0
# lanes for the stripes of the level above: layer, axis, first stripe edge, pitch, stripe group width, in um
export FILL_LANES ?=
# room on each side of a lane for the stripes' drift from one partition to the next; fill keeps its own
# space from the lane
export FILL_LANE_MARGIN ?= 0.5
# layers whose fill region the level above sees as obstructed, apart from the lanes
export FILL_OBSTRUCTED ?=
# windows in a layer's fill over the level's supply straps on a second layer
export FILL_PIN_WINDOWS ?=
# nets that keep fill further away: pins whose nets are taken, and ports followed through port buffers
export FILL_QUIET_PINS ?=
export FILL_QUIET_PORTS ?=
# Extraction as sign-off times it ('signoff help timing', parasitics): cut resistances in ohms as its
# extraction sets them (the technology LEF gives a tenth), and the wire capacitance of the slow and fast
# corners scaled from the nominal rules by the factors that its corner files carry.
export CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export EXTRACT_CAP_SCALE = slow 1.12 fast 0.88
# repair rounds on the extracted wires after routing, each followed by routing and extraction
export ECO_ROUNDS = 5
# The metal fill that follows routing raises wire capacitance, which the flow's extraction does not see
# and the own check fill_bound bounds. At 7.8125 ns that rise sets the slowest paths (Design plan,
# Timing budget at 128 MHz), so the repair rounds after routing read the slow corner's wire
# capacitance raised by this factor: 1.25 covers the fill bound's rise of the busiest signal layers on
# release 1.5's layout (Metal2 and Metal3 17 to 24%, a mean net factor of 1.19 in the partition and
# 1.23 at the top). Hold, the views and the written extraction keep the plain figures.
export REPAIR_CAP_RISE ?= 1.25
# Registers that the tree hangs on a branch net beside leaf buffers get a leaf buffer of their own.
# They run one stage ahead of their neighbours: in the partition by 0.117 ns, which set the flat skew
# of CORE_CLK, and at the top at the end of a long branch.
export ECO_BRANCH_REGISTERS = 1
