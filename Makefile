ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth slice-place slice-paths slice-views top-place top-paths model sim clean FORCE \
  check-floorplan check-floorplan-top check-floorplan-bad check-flow-bad check-log pictures \
  layout-ci
all: slice-place

# The top is synthesized against the placed slice's slow timing view.
SLICE_VIEWS = $(BUILD)/slice/views
SLICE_VIEW = $(SLICE_VIEWS)/voq_slice_slow.lib

# The synthesis rules come first: the others name their netlists.
TOOL_MAKEFILES = $(ROOT)/tools/synthesis.mk \
  $(filter-out $(ROOT)/tools/synthesis.mk,$(sort $(wildcard $(ROOT)/tools/*.mk)))
include $(TOOL_MAKEFILES)
-include $(ROOT)/model/model.mk

# SYNTHESIZED NETLISTS
# The synthesis rules write each netlist with a self-contained copy of its
# mission-mode constraints beside it.
SLICE_NETLIST = $(BUILD)/slice/synth/voq_slice.v
SLICE_SDC = $(BUILD)/slice/synth/voq_slice.sdc
TOP_NETLIST = $(BUILD)/top/synth/voq_top.v
TOP_SDC = $(BUILD)/top/synth/voq_top.sdc

synth: synth-slice synth-top

# CONTENT STAMPS
# A stamp holds a hash of its inputs and is rewritten only when the hash
# changes, so a stage reruns for new content and never for a new date.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LAYOUT_SCRIPTS = $(ROOT)/tools/layout.mk $(addprefix $(ROOT)/flow/scripts/,floorplan.tcl \
  pins.tcl macro_place.tcl tapcell.tcl pdn.tcl check_power.tcl scan.tcl global_place.tcl \
  check_endpoints.tcl placed.tcl)

# SLICE
SLICE_RESULTS = $(call layout_results,slice,voq_slice)
SLICE_PLACE_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(ROOT)/flow/slice/config.mk $(LAYOUT_SCRIPTS)
$(eval $(call content_stamp,$(BUILD)/slice/place.inputs,$(SLICE_PLACE_INPUTS)))

$(BUILD)/slice/place.done: $(BUILD)/slice/place.inputs
	rm -rf $(addprefix $(BUILD)/slice/,results logs reports objects) $@
	@date +%s > $(BUILD)/slice/place.start
	$(call layout_flow,slice,voq_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(LAYOUT_CORES),place)
	$(call layout_constraint_check,$(call layout_logs,slice,voq_slice)/1_synth.log,voq_slice)
	@echo "slice placed in $$(( $$(date +%s) - $$(cat $(BUILD)/slice/place.start) )) s"
	touch $@

slice-place: $(BUILD)/slice/place.done

# Worst paths of the placed slice at the slow corner alone, with the
# constraints' derates and uncertainty.
slice-paths: $(BUILD)/slice/place.done
	$(call layout_flow,slice,voq_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(LAYOUT_CORES),run \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=3_paths CORNERS=slow \
	  REPORT_STAGE=3_place REPORT_PATHS=60 REPORT_FILE=$(BUILD)/slice/placed_paths.txt)

# SLICE VIEWS
# An abstract and a timing view of the placed slice for each corner, each
# corner in a session of its own, from constraints without driving cells.
SLICE_VIEW_STAGE ?= 3_place

$(SLICE_VIEWS)/voq_slice_%.lib: $(BUILD)/slice/place.done
	mkdir -p $(SLICE_VIEWS)
	sed -e '/set_driving_cell/d' $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).sdc > $(SLICE_RESULTS)/views.sdc
	$(call layout_flow,slice,voq_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(LAYOUT_CORES),run \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) ABSTRACT_SDC=views.sdc ABSTRACT_DIR=$(SLICE_VIEWS))

$(SLICE_VIEWS)/voq_slice.lef: $(SLICE_VIEWS)/voq_slice_slow.lib

slice-views: $(addprefix $(SLICE_VIEWS)/,voq_slice_slow.lib voq_slice_fast.lib voq_slice.lef)

# TOP
# The top is placed with the slices' abstracts and timing views.
TOP_RESULTS = $(call layout_results,top,voq_top)
TOP_PLACE_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(ROOT)/flow/top/config.mk $(ROOT)/flow/slice/config.mk \
  $(LAYOUT_SCRIPTS) $(addprefix $(SLICE_VIEWS)/,voq_slice.lef voq_slice_slow.lib voq_slice_fast.lib)
$(eval $(call content_stamp,$(BUILD)/top/place.inputs,$(TOP_PLACE_INPUTS)))

$(BUILD)/top/place.done: $(BUILD)/top/place.inputs
	rm -rf $(addprefix $(BUILD)/top/,results logs reports objects) $@
	@date +%s > $(BUILD)/top/place.start
	$(call layout_flow,top,voq_top,$(TOP_NETLIST),$(TOP_SDC),$(LAYOUT_TOP_CORES),place \
	  SLICE_VIEWS=$(SLICE_VIEWS))
	$(call layout_constraint_check,$(call layout_logs,top,voq_top)/1_synth.log,voq_top)
	@echo "top placed in $$(( $$(date +%s) - $$(cat $(BUILD)/top/place.start) )) s"
	touch $@

top-place: $(BUILD)/top/place.done

top-paths: $(BUILD)/top/place.done
	$(call layout_flow,top,voq_top,$(TOP_NETLIST),$(TOP_SDC),$(LAYOUT_TOP_CORES),run \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/report_paths.tcl RUN_LOG_NAME_STEM=3_paths CORNERS=slow \
	  SLICE_VIEWS=$(SLICE_VIEWS) REPORT_STAGE=3_place REPORT_PATHS=60 \
	  REPORT_FILE=$(BUILD)/top/placed_paths.txt)

# PICTURES
# Small pictures of the placed levels for the records. They are drawn
# offscreen at full size, where the cells show, and then scaled down.
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256,$(ASAP7_LEF)/$(macro).lef)

define picture
	PICTURE_LEFS='$(PICTURE_LEFS) $(3)' PICTURE_DEF=$(1) PICTURE_PNG=$(2).full.png \
	  PICTURE_WIDTH=$(5) QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(ROOT)/flow/scripts/picture.tcl
	convert $(2).full.png -resize $(4)x -colors 32 $(2)
	rm $(2).full.png
endef

$(ROOT)/runs/slice_placed.png: $(BUILD)/slice/place.done
	$(call picture,$(SLICE_RESULTS)/3_place.def,$@,,480,1600)

$(ROOT)/runs/top_placed.png: $(BUILD)/top/place.done
	$(call picture,$(TOP_RESULTS)/3_place.def,$@,$(SLICE_VIEWS)/voq_slice.lef,640,6400)

pictures: $(ROOT)/runs/slice_placed.png $(ROOT)/runs/top_placed.png

# FLOORPLAN CHECKS
check-floorplan: $(BUILD)/slice/place.done
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --config $(ROOT)/flow/slice/config.mk \
	  --def $(SLICE_RESULTS)/3_place.def --limits $(ROOT)/signoff/voq_slice.limits.toml

check-floorplan-top: $(BUILD)/top/place.done
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --config $(ROOT)/flow/top/config.mk \
	  --def $(TOP_RESULTS)/3_place.def --limits $(ROOT)/signoff/voq_top.limits.toml \
	  --lef $(SLICE_VIEWS)/voq_slice.lef

# The bad case must fail: a pass there means the check has gone blind.
check-floorplan-bad:
	@if $(PYTHON) $(ROOT)/scripts/check_floorplan.py --config $(ROOT)/tests/cases/floorplan_bad/config.mk \
	    --def $(ROOT)/tests/cases/floorplan_bad/placed.def \
	    --limits $(ROOT)/signoff/voq_slice.limits.toml; then \
	  echo "FAIL: the floorplan check passed a bad floorplan"; exit 1; \
	else \
	  echo "PASS: the floorplan check failed the bad floorplan, as it must"; \
	fi

# Each of the flow's own checks must stop the flow on a design broken for
# it: the cases break the placed slice and then run the check.
FLOW_BAD = $(ROOT)/tests/cases/flow_bad
FLOW_BAD_RUN = $(call layout_make,slice,voq_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(LAYOUT_CORES)) run \
  FLOW_SCRIPTS=$(ROOT)/flow/scripts BAD_CASE_DIR=$(BUILD)/slice/flow_bad

check-flow-bad: $(BUILD)/slice/place.done
	mkdir -p $(BUILD)/slice/flow_bad
	@for case in illegal_macro unconnected_supply unconstrained_endpoint; do \
	  if $(FLOW_BAD_RUN) RUN_SCRIPT=$(FLOW_BAD)/$$case.tcl RUN_LOG_NAME_STEM=bad_$$case \
	      > $(BUILD)/slice/flow_bad/$$case.log 2>&1; then \
	    echo "FAIL: the flow took the $$case case"; exit 1; \
	  else \
	    echo "PASS: the flow stopped on the $$case case:"; \
	    grep -m1 'ERROR FLW' $(BUILD)/slice/flow_bad/$$case.log || exit 1; \
	  fi; \
	done
	$(FLOW_BAD_RUN) RUN_SCRIPT=$(FLOW_BAD)/unmatched_constraint.tcl RUN_LOG_NAME_STEM=bad_unmatched \
	  > $(BUILD)/slice/flow_bad/unmatched_constraint.log 2>&1
	@if $(MAKE) -s --no-print-directory check-log LOG=$(BUILD)/slice/flow_bad/unmatched_constraint.log \
	    > $(BUILD)/slice/flow_bad/unmatched_constraint.check 2>&1; then \
	  echo "FAIL: the constraint check took the unmatched_constraint case"; exit 1; \
	else \
	  echo "PASS: the constraint check stopped on the unmatched_constraint case:"; \
	  grep -m1 STA- $(BUILD)/slice/flow_bad/unmatched_constraint.check; \
	fi

check-log:
	$(call layout_constraint_check,$(LOG),$(notdir $(LOG)))

# LAYOUT IN CI
# The slice from its netlist through placement, which stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply, then the floorplan checks.
layout-ci: slice-place check-floorplan check-floorplan-bad check-flow-bad

clean::
	rm -rf $(BUILD)/slice $(BUILD)/top

FORCE:

# CONTINUOUS INTEGRATION
# Sign-off's function checks on both levels, the slice through placement with
# its own checks, the equivalence of the placed slice with the RTL, and the
# early sign-off of each level's constraints.
CHECK_OUT = $(BUILD)/check

.PHONY: check check-function check-early

check-function:
	signoff run signoff/voq_top.toml --only lock,design,bench --out $(CHECK_OUT)/voq_top.function
	signoff run signoff/voq_slice.toml --only lock,design,bench --out $(CHECK_OUT)/voq_slice.function

check-early: slice-place
	signoff run signoff/voq_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(CHECK_OUT)/voq_slice.early

check: check-function layout-ci equiv-slice-placed check-early
