FLOW_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_LEVEL_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = voq_slice
export DESIGN_NICKNAME = voq_slice
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/voq_slice.sdc

# LIBRARIES
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/slice_rc.tcl

# OUTLINE
# The core is inset by 1.08 um on every side. The height moves in steps of
# 2.16 um with the measured cell area; the width and macro x positions stay.
export SLICE_WIDTH = 201.96
export SLICE_HEIGHT = 192.24
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 1.08 1.08 200.88 $(shell awk 'BEGIN { printf "%.2f", $(SLICE_HEIGHT) - 1.08 }')

# PINS
export PIN_EDGE = top
export PIN_SPACING = 0.192
export INGRESS_PINS_FROM = 10.08
export CLOCK_PIN_AT = 101.088
export EGRESS_PINS_FROM = 138.24

# MACROS
# Macro y positions sit on the 2.16 um grid that rows share with the M4
# tracks, so the memories' M4 pins lie on tracks.
export BANK_X = 3.24
export BANK_PITCH = 49.68
export BANK_CHANNEL_WIDTH = 12
export LOGIC_BAND_HEIGHT = 25.02
export DESCRIPTOR_X = 3.24
# The regfiles' M4 pins stand too close for a via inside a pin. At these
# x positions no M5 track crosses a pin of either table, so the router
# reaches every pin from outside.
export POINTER_X = 80.352
export POINTER_CHANNEL_WIDTH = 16
export LINK_X = 150.12
export POINTER_CHANNEL_REGISTERS = u_pointers.s4_* u_pointers.s5_*
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export ROW_MIN_WIDTH = 8
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place.tcl

# FLOORPLAN HOOKS
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/check_power.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/placed.tcl

# CLOCK TREE
# A tree of strong buffers of the lowest threshold, estimated on M5, which
# takes about 45 ps off the insertion of low-threshold ones. Before it is
# built, port registers farther than PORT_REGISTER_REACH from their pins go
# to them, and outputs without a buffer get an OUTPUT_BUFFER. The memories'
# clock pins come off the tree then and are hung on it after, about
# MACRO_CLOCK_EARLY ahead of the registers at MACRO_CLOCK_CORNER. The first
# guess of the delay from a tap to a memory is refined on the placed buffers.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_finish.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {$(CTS_BUF_LIST)} $(CTS_TOOL_ARGS)
export PORT_REGISTER_REACH = 20
export OUTPUT_BUFFER = BUFx4_ASAP7_75t_R
export MACRO_CLOCK_EARLY = 50
export MACRO_CLOCK_CORNER = slow
export MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL
export MACRO_CLOCK_BUFFER_DELAY = 40
export MACRO_CLOCK_WIRE_DELAY = 0.8
# Clock cells stand over the last strap of a row that ends at a memory's halo.
export CLOCK_STUB_HALO = $(MACRO_ROWS_HALO_X)
export PORT_CLOCK_GATES = u_input_gate.u_icg
export PORT_CLOCK_EARLY = 25
export PORT_GATE_SLACK = 25
export GATE_DIRECT_LOADS = 16
export GATE_DIRECT_CELL = ICGx2_ASAP7_75t_R

# REPAIR AFTER THE TREE
# The flow's own repair after the tree would time the ports against the
# ideal clock, so cts_finish.tcl reads the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = */HB*xp67_ASAP7_75t_R

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_finish.tcl

# SCAN
# One chain a clock. Lockup latches are transparent while the clock is low.
export SCAN_CHAINS = 0 clk scan_in[0] scan_out[0] 1 ring_clk scan_in[1] scan_out[1]
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
