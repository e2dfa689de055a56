export DESIGN_NAME = mbf_tile
export DESIGN_NICKNAME = mbf_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/mbf_tile/func.sdc

# floorplan
# width of one bank and its 40 um gap less the 25 um partition channel, so bank gaps stand over the channels
export DIE_WIDTH = 799.68
export CORE_MARGIN = 4.2
# The outline is the one frozen with the RTL of release 1.0. Clock gating removed the feedback muxes of
# the gated registers, and the height from the utilization target would now come out smaller.
export DIE_HEIGHT = 721.98
export FLOORPLAN_VARS = DIE_HEIGHT

# clock tree
# Repeaters every 200 um rather than 100 um: across the partition, each H-tree level of the gated
# branches took two buffers in a row, and the gated branches set the mean clock arrival.
export CTS_BUF_DISTANCE = 200
# with test_mode free as well, CORE_CLK reaches the lane side through the clock mux as the test clock does in shift
export REPAIR_FREE_INPUTS = scan_en test_mode
# Setup is repaired 0.5 ns beyond the period at every stage: at 7.8125 ns the metal fill's rise took up to
# 0.9 ns from the partition's paths of select signals with large fanout on release 1.5's layout (Design
# plan, Timing budget at 128 MHz), and the repair rounds after routing see only part of it.
export SETUP_MARGIN = 0.5
# a single-strength gate that drives one load at 0.5 ns of slew or more on a path short of the margin
# gets a buffer at its output before the global route's repair (flow/scripts/global_route.tcl)
export DRIVE_BUFFER_SLEW = 0.5

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
# Metal2 carries the pin access and most short wires; with no Metal5 signals, Metal3 keeps most tracks
export LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.15 Metal4 0.15

# fill
# Metal4 and Metal5 fill stay 3 um inside the outline, where the top's wires reach the pins, and
# TopMetal fill 8 um, since the top's grid cut the TopMetal2 stripe 1.16 um north of the partitions
# over them when the fill came to 3 um of the edge. TopMetal fill leaves lanes for the top's stripes:
# TopMetal1 pairs of 4 um stripes 2 um apart at 74.97 um, and TopMetal2 straps of 5.0 um at 37.8 um,
# as the top's grid puts them over each partition (Design plan, Power grid).
export FILL_EDGE = Activ 1.0 Metal1 0.6 Metal2 0.6 Metal3 0.6 Metal4 3.0 Metal5 3.0 TopMetal1 8.0 TopMetal2 8.0
export FILL_LANES = TopMetal1 x 55.49 74.97 10.0 TopMetal2 y 3.54 37.8 5.0
export FILL_OBSTRUCTED = Metal5 TopMetal1 TopMetal2
# The top's grid stops on a supply pin that obstructions touch on every layer above it (PDN-0006), so
# TopMetal1 fill leaves the Metal5 straps open.
export FILL_PIN_WINDOWS = TopMetal1 Metal5
export FILL_QUIET_PINS = u_fifo.u_wr_gray_sync.stage1*/D u_fifo.u_rd_gray_sync.stage1*/D u_write_reset_sync.stage*/RESET_B
export FILL_QUIET_PORTS = lane_data* lane_frame lane_valid LCLK rst_lane_n rst_core_n
