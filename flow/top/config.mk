FLOW_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_LEVEL_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = voq_top
export DESIGN_NICKNAME = voq_top
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/voq_top.sdc

# The reset pins are asynchronous: the placement check times them on their own clocks.
export ASYNC_INPUTS = rst_n clk ring_rst_n ring_clk

# LIBRARIES
# The slices come in as abstracts, with a timing view for each corner.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/voq_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/voq_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/voq_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/voq_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# OUTLINE
# Two rows of four slices about the spine, 2.16 um margins, and the strip
# that revision B gives up on top. The strip is the least multiple of
# 2.16 um that is 8% of the height or more.
export SLICE_WIDTH = 201.96
export SLICE_HEIGHT := $(shell sed -n 's/^export SLICE_HEIGHT = //p' $(PROJECT_ROOT)/flow/slice/config.mk)
export SLICE_CHANNEL_WIDTH = 11.88
export SLICE_ORIGIN_X = 2.16
export SPINE_HEIGHT = 56.16
export SPINE_BOTTOM := $(shell awk 'BEGIN { printf "%.2f", 2.16 + $(SLICE_HEIGHT) }')
BASE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", 2 * 2.16 + 2 * $(SLICE_HEIGHT) + $(SPINE_HEIGHT) }')
export NORTH_STRIP_SHARE = 0.08
export NORTH_STRIP_HEIGHT := $(shell awk 'BEGIN { s = $(BASE_HEIGHT) * $(NORTH_STRIP_SHARE) / (1 - $(NORTH_STRIP_SHARE)); \
  printf "%.2f", 2.16 * int(s / 2.16 + 0.999999) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(BASE_HEIGHT) + $(NORTH_STRIP_HEIGHT) }')
export DIE_AREA = 0 0 847.80 $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 846.72 $(shell awk 'BEGIN { printf "%.2f", $(DIE_HEIGHT) - 1.08 }')

# PINS
# Control pins lie within this span about the centre of the south channel
# between columns 1 and 2.
export SOUTH_PIN_SPAN = 11.88

# MACROS
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.54
export ROW_MIN_WIDTH = 8
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place.tcl

# FLOORPLAN HOOKS
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan.tcl
export PRE_TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/top_rows.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl
# Supply bumps of each rail on a square grid, both rails in the same
# columns and their rows half a pitch apart. Each column has VDD and VSS
# M9 straps in turn under its pads. The bump pattern also sets the static
# drop feed points.
export BUMP_PITCH = 50
export BUMP_PAD = 16
export M9_PAIRS_PER_BUMP = 2
export M9_STRAP_PITCH = 4.0
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/check_power.tcl

# PLACEMENT
# The repair's crosstalk cures are turned off before the first timed
# placement and stay off in every later stage.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/tools/noise_cures.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/placed.tcl

# CLOCK TREE
# A tree of strong low-threshold buffers from the south pin, estimated on
# M5. The slices stay on it as sinks: the tree builder takes each slice's
# own insertion from the clock tree paths of its timing view and delays the
# top's registers to match. The clock report reads those paths at a clock
# slew of TOP_SLICE_CLOCK_SLEW.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_cts_prepare.tcl
# Inputs whose port buffer the placement's repairs took get one again.
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_cts_finish.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export TOP_SLICE_VIEWS = $(SLICE_VIEWS)
export TOP_SLICE_CLOCK_SLEW = 20

# REPAIR AFTER THE TREE
# Port delays count from the tree's mean arrival, so the flow's own repair
# after the tree is skipped and top_cts_finish.tcl reads the constraints
# again, with each corner's own reference register, and repairs setup and
# hold at both corners. The estimates before routing put the fast corner's
# port and register paths 10 to 60 ps short of the routed wires' hold slack,
# so a 5 ps margin is kept and the routed top's last misses are mended by
# the ECO below.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_TREE_SDC = $(SDC_FILE)
export CLOCK_ARRIVAL_TCL = /opt/signoff/sdc.tcl
export HOLD_SLACK_MARGIN = 5

# REPORTS
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_report.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The hook sets the hold repair of this stage and then spaces the ring's port nets.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/hold_padding.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_scan_enable.tcl

# REPAIR AFTER ROUTING
# Hold misses left on the extracted wires get hold cells before the input
# pins of their paths that have the most setup slack (top_eco.tcl), in ps.
export TOP_ECO_HOLD_FLOOR = 15
export TOP_ECO_SETUP_FLOOR = 25

# SCAN
# Chains 0 to 7 on clk run through their slice, chain 8 on ring_clk through
# all eight slices in turn.
export SCAN_CHAINS = 0 clk scan_in[0] scan_out[0] 1 clk scan_in[1] scan_out[1] \
  2 clk scan_in[2] scan_out[2] 3 clk scan_in[3] scan_out[3] 4 clk scan_in[4] scan_out[4] \
  5 clk scan_in[5] scan_out[5] 6 clk scan_in[6] scan_out[6] 7 clk scan_in[7] scan_out[7] \
  8 ring_clk scan_in[8] scan_out[8]
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
