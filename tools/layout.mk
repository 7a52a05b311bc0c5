# PLACE AND ROUTE
# The stock flow's Makefile runs with laypnr in place of openroad. Both
# results of synthesis are named with -o, so that the stock Makefile takes
# them as they are and never runs its own synthesis.
LAYOUT_TOOL := $(shell command -v laypnr)
LAYOUT_CORES ?= 4
LAYOUT_TOP_CORES ?= 8
LAYOUT_ROUTE_CORES ?= 8

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
LAYOUT_CTS_ARGS = -max_skew 40

# The slice's leaves aim at 55 ps at the registers at the slow corner, under
# 45 ps at the typical one, where the clock slew limit is 60 ps. The leaves
# then take larger clusters, and fewer of them switch every cycle.
LAYOUT_CTS_ARGS_slice = -max_slew 55

# Flops must have a scan twin, so the stock map's DFFHQx4 stays unused. The
# platform sets this list with '=', so only the command line can extend it.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# TOP FROM THE TREE ON
# The top's hold repairs may take the hold cells (HB1xp67 to HB4xp67),
# each worth two to four small buffers of delay. Every other weak cell
# stays barred, and the placement keeps the common list, where the repair
# would take HB1xp67 as a plain buffer.
LAYOUT_TOP_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67* SDF* ICG* DFFHQx4*

# TOP PLACEMENT
# The placement's repairs repeat the spine's long nets with pairs of the two
# smallest inverters. Barred from them, they put in 8,440 repeaters where
# they had put 11,924, mostly larger inverters and buffers of one cell each.
# Later stages may size and insert these inverters again.
LAYOUT_TOP_PLACE_DONT_USE = $(LAYOUT_DONT_USE) INVx1_* INVx2_*

# layout_results LEVEL DESIGN
layout_results = $(BUILD)/$(1)/results/asap7/$(2)/base
layout_logs = $(BUILD)/$(1)/logs/asap7/$(2)/base

# layout_make LEVEL DESIGN NETLIST SDC CORES
# The layout loads the same threshold flavours as synthesis.
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(5) \
  SYNTH_NETLIST_FILES=$(3) \
  SDC_FILE=$(4) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  ASAP7_USE_VT='$(SYNTH_FLAVOURS)' \
  CTS_TOOL_ARGS='$(LAYOUT_CTS_ARGS) $(LAYOUT_CTS_ARGS_$(1))' \
  -o $(call layout_results,$(1),$(2))/1_2_yosys.v \
  -o $(call layout_results,$(1),$(2))/1_2_yosys.sdc

# layout_flow LEVEL DESIGN NETLIST SDC CORES TARGETS
define layout_flow
	mkdir -p $(call layout_results,$(1),$(2))
	cp $(3) $(call layout_results,$(1),$(2))/1_2_yosys.v
	cp $(4) $(call layout_results,$(1),$(2))/1_2_yosys.sdc
	$(call layout_make,$(1),$(2),$(3),$(4),$(5)) $(6)
endef

# LOG CHECKS
# A constraint that names nothing is only a warning when the netlist and
# its constraints are first read together, so the log of that step is read.
# layout_constraint_check LOG NAME
LAYOUT_UNMATCHED = STA-0(349|351|354|361|363|366|471)
define layout_constraint_check
	@if grep -E '$(LAYOUT_UNMATCHED)' $(1); then \
	  echo "FAIL: constraints that match nothing in $(2)"; exit 1; \
	else \
	  echo "PASS: every constraint of $(2) matches"; \
	fi
endef
