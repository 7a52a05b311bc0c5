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
export GDS_ALLOW_EMPTY = fake.*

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
export POINTER_X = 80.46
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
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/placed.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
# One chain a clock. Lockup latches are transparent while the clock is low.
export SCAN_CHAINS = 0 clk scan_in[0] scan_out[0] 1 ring_clk scan_in[1] scan_out[1]
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
