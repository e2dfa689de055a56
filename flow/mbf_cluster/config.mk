export DESIGN_NAME = mbf_cluster
export DESIGN_NICKNAME = mbf_cluster
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/mbf_cluster/func.sdc

# synthesis
export SYNTH_BLACKBOXES = mbf_tile
# kept as modules, so that the four partition resets are not merged into one register
export SYNTH_KEEP_MODULES = mbf_reset_register
# each partition's reset pin, whose bypass gate gets a drive buffer (flow/scripts/reset_tree.tcl)
export RESET_BLOCK_PINS = rst_core_n
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
# the kit's bank views give the read data pins a capacitance limit of 6.4e-14 pF, a unit slip for
# 64 fF that stops repair_design; the flow reads copies with the limit in pF
export KIT_COPY = $(PROJECT_ROOT)/build/flow/kit
export ADDITIONAL_SLOW_LIBS = $(KIT_COPY)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_COPY)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_COPY)/$(SRAM)_typ_1p20V_25C.lib

# hardened partition, from its routed database
export TILE_ABSTRACT ?= $(PROJECT_ROOT)/build/flow/mbf_tile/abstract
export BLOCK_LEFS = $(TILE_ABSTRACT)/mbf_tile.lef
export BLOCK_SLOW_LIBS = $(TILE_ABSTRACT)/mbf_tile_slow.lib
export BLOCK_FAST_LIBS = $(TILE_ABSTRACT)/mbf_tile_fast.lib
# read only by the typical view of the top
export BLOCK_TYP_LIBS = $(TILE_ABSTRACT)/mbf_tile_typ.lib

# floorplan
# Placement's repair adds about 6% to the synthesized area with scan, and the central strip needs a
# little more room than that to route; the tree's hold buffers are not planned.
export REPAIR_ALLOWANCE = 9
export CORE_MARGIN = 12.0
export CHANNEL = 25.0
export BANK_GAP = 40.0
export BANK_HALO = 5.0
export SOUTH_ROWS = 7.56
export SOUTH_CHANNEL = 15.12
export NORTH_STRIP = 22.68
export CENTRAL_STRIP_MIN = 30.24
# The outline is the one frozen with the RTL of release 1.0 (3347.52 x 1281.42 um). Clock gating removed
# feedback muxes, and the strip from the utilization target would now come out lower.
export CENTRAL_STRIP = 98.28
export NORTH_PIN_PITCH = 6.0
export NORTH_MARGIN = 30.0
export FLOORPLAN_VARS = SRAM CHANNEL BANK_GAP BANK_HALO SOUTH_ROWS SOUTH_CHANNEL NORTH_MARGIN NORTH_PIN_PITCH NORTH_STRIP CENTRAL_STRIP_MIN CENTRAL_STRIP

# placement
# The central strip is saturated, so the other cells are placed again around the spare groups (run
# signoff-13). The partition closed with its spares legalized among its cells, and placed again it
# missed setup by 0.084 ns and stopped in repair (run signoff-14).
export SPARE_GLOBAL_PLACEMENT = 1
# Metal2 kept clear over the spares' outputs, with a margin of 0.3 um, left the top's detailed
# routing with hundreds of violations (run signoff-16), so the top routes as in signoff-15.
export SPARE_OUTPUT_CLEARANCE = 0

# clock tree
# The top keeps release 1.1's tree. Its trunk spans 3.3 mm and its latency sets the flat insertion and
# the Gray pointers' launch: with sg13g2_buf_8 there, the top's registers came out at a mean of 3.680 ns
# against 2.973 ns (run signoff-9). Its sg13g2_buf_4 leaves, which drive longer wires than the
# partition's, reached a clock slew of 151.7 ps at the typical corner against 150.
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_TREE_BUFFER = sg13g2_buf_16
export CTS_SINK_BUFFER = sg13g2_buf_16
# with test_mode free as well, the reset bypass is timed and buffered; with it held, its gates pass a
# constant and the reset tree keeps slews of 5.6 ns
export REPAIR_FREE_INPUTS = scan_en test_mode
# Setup is repaired to 0.8 ns at the top, where the fill adds to long wires that sign-off's extraction
# does not count: the select stage of the bank read path drove its nets of 0.14 to 0.23 pF from
# single-strength cells and, with the fill's rise per layer on its wires, missed setup by 0.83 ns in
# flat timing (run fill-2).
export SETUP_MARGIN = 0.8
# The top's repair rounds read sign-off's capacitance, as the flow extracts it. On the raised one
# their misses were the 512 bank capture paths, which sizing cannot shorten, and read data pins over
# their 0.064 pF, and each round rerouted hundreds of nets (run grade128-2); the 0.8 ns margin covers
# the fill's rise at the top, as in release 1.5.
export REPAIR_CAP_RISE = 1.0
# The registers that the strobe-phase ECO's patch reads. The ECO adds wire and pins to the nets it taps
# (0.010 to 0.143 pF in signoff-23) and cannot drive them harder, so the base's repair keeps this much
# free under the capacitance limit of each copy's driver (Design plan, Speed grades).
export ECO_TAP_REGISTERS = u_downlink.strobe u_downlink.role u_line_control.active u_line_control.line_role \
  u_align_schedule.beat[0] u_align_schedule.beat[1] u_align_schedule.beat[2] u_align_schedule.sched \
  u_align_schedule.sched_seen
export ECO_TAP_LOAD = 0.15
# The schedule and firing bits that every partition reads get a buffer at each partition's pin
# before placement, so that their trunks from line control are distributed as designed.
export PARTITION_FEED_PINS = align_beat* align_sched fire_load fire_code
export PARTITION_FEED_BUFFER = sg13g2_buf_4
# Bank inputs take up to 1.05 ns of hold, which moves with their slews once the wires are extracted,
# so the top repairs hold with a wider margin.
export HOLD_MARGIN = 0.15
# the bank clock pins lead their wrappers' registers by at most this, in ns
export BANK_ADVANCE = 0.25
# each bank's capture flops are clocked at least this long after the bank's clock pin (Design plan,
# Speed grades): the 5% derate on their unshared clock paths takes about 0.1 ns of the read's 0.16 ns
export CAPTURE_TRAIL = 0.1

# wire estimates
# The platform's Metal5 capacitance (0.086 fF/um) is under half of what the top's extraction gives its
# dense Metal5 runs (0.232), so placement, the tree and global routing read long nets low and the
# routed top came out 6.8 ns short. The top estimates with capacitances fitted to its own extraction;
# flow/scripts/fit_wire_rc.py writes the file from a routed DEF and its nominal SPEF.
export WIRE_RC = $(PROJECT_ROOT)/flow/mbf_cluster/wire_rc.tcl

# routing
export LIFT_TRUNK_RULES = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The top routes only in its strips, channels and bank gaps, since the partitions and banks block
# Metal2 to Metal4 and the partitions Metal5 at their straps. Its central strip is the crowded part, and
# at 0.15 on Metal3 and 0.1 on Metal5 global routing ended with a single overflow there.
export LAYER_ADJUSTMENTS = Metal2 0.15 Metal3 0.1 Metal4 0.1 Metal5 0.05

# the stream finds no layout for the bank's bit-cell kit cells and leaves them empty, as the
# platform's own flow does
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# layouts streamed over the banks' and partitions' abstracts
export GDS_EXTRA = $(PLATFORM_DIR)/gds/$(SRAM).gds $(PROJECT_ROOT)/build/flow/mbf_tile/final.gds

# fill
export FILL_QUIET_PORTS = LCLK* lane*
# The nets into the partitions' schedule, firing and configuration pins are long and driven by small
# cells; with the fill's rise the path from u_align_schedule.beat[0] through align_beat[0] to a
# partition's FIFO read missed flat setup by 0.041 ns (run signoff-19), and passed with them quiet.
export FILL_QUIET_PINS = u_tile*/align_* u_tile*/fire_* u_tile*/cfg_*
# The chip's grid reaches the TopMetal2 supply straps at their ends, 12 um inside the west and east edges.
export FILL_SUPPLY_ENTRIES = TopMetal2
