ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth slice-place slice-paths slice-views top-place top-paths model sim clean FORCE \
  slice-cts slice-grt slice-route slice-final slice-clocks \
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
include $(ROOT)/mk/handoff.mk
include $(ROOT)/mk/signoff.mk
include $(ROOT)/mk/slice_feed.mk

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
SLICE_PLACE_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(ROOT)/flow/slice/config.mk $(LAYOUT_SCRIPTS) \
  $(ROOT)/flow/scripts/slice_rc.tcl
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

# SLICE FROM PLACEMENT TO GDS
# Each stage goes on from the database that the stage before it saved, and
# runs again when that database or its own scripts change.
SLICE_CTS_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,cts_prepare.tcl cts_finish.tcl clocks.tcl)
$(eval $(call content_stamp,$(BUILD)/slice/cts.inputs,$(SLICE_CTS_SCRIPTS)))

# slice_stage NAME TARGETS CORES
define slice_stage
	@date +%s > $(BUILD)/slice/$(1).start
	$(call layout_flow,slice,voq_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(3),$(2))
	@echo "slice $(1) in $$(( $$(date +%s) - $$(cat $(BUILD)/slice/$(1).start) )) s"
	touch $(BUILD)/slice/$(1).done
endef

$(BUILD)/slice/cts.done: $(BUILD)/slice/place.done $(BUILD)/slice/cts.inputs
	$(call slice_stage,cts,do-cts,$(LAYOUT_CORES))

SLICE_GRT_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,grt_prepare.tcl grt_finish.tcl)
$(eval $(call content_stamp,$(BUILD)/slice/grt.inputs,$(SLICE_GRT_SCRIPTS)))

$(BUILD)/slice/grt.done: $(BUILD)/slice/cts.done $(BUILD)/slice/grt.inputs
	$(call slice_stage,grt,do-5_1_grt,$(LAYOUT_CORES))

# Detailed routing takes more threads, then fill goes into the rows.
$(BUILD)/slice/route.done: $(BUILD)/slice/grt.done
	$(call slice_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(LAYOUT_ROUTE_CORES))

# The final database with its DEF, netlist and parasitics, then the GDS.
$(BUILD)/slice/finish.done: $(BUILD)/slice/route.done
	$(call slice_stage,finish,do-finish do-gds,$(LAYOUT_CORES))

slice-cts: $(BUILD)/slice/cts.done
slice-grt: $(BUILD)/slice/grt.done
slice-route: $(BUILD)/slice/route.done
slice-final: $(BUILD)/slice/finish.done

# Latency of every register and memory clock pin, at each corner in a
# session of its own, on a stage's database (CLOCK_STAGE).
CLOCK_STAGE ?= 6_final
SLICE_CLOCK_DONE = $(or $(if $(filter 6_final,$(CLOCK_STAGE)),finish),$(if $(filter 5_1_grt,$(CLOCK_STAGE)),grt),cts)

slice-clocks: $(BUILD)/slice/$(SLICE_CLOCK_DONE).done
	@for corner in slow fast; do \
	  $(call layout_make,slice,voq_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(LAYOUT_CORES)) run \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clocks_$(CLOCK_STAGE)_$$corner \
	    CORNERS=$$corner REPORT_STAGE=$(CLOCK_STAGE) \
	    REPORT_FILE=$(BUILD)/slice/clocks_$(CLOCK_STAGE)_$$corner.txt > /dev/null || exit 1; \
	  cat $(BUILD)/slice/clocks_$(CLOCK_STAGE)_$$corner.txt; echo; \
	done

# SLICE VIEWS
# An abstract and a timing view of the routed slice for each corner, each
# corner in a session of its own, from constraints without driving cells.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_CORNERS = slow fast typical

$(SLICE_VIEWS)/voq_slice_%.lib: $(BUILD)/slice/finish.done
	mkdir -p $(SLICE_VIEWS)
	sed -e '/set_driving_cell/d' $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).sdc > $(SLICE_RESULTS)/views_$*.sdc
	$(call layout_flow,slice,voq_slice,$(SLICE_NETLIST),$(SLICE_SDC),$(LAYOUT_CORES),run \
	  RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$* \
	  ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) ABSTRACT_SDC=views_$*.sdc ABSTRACT_DIR=$(SLICE_VIEWS))

$(SLICE_VIEWS)/voq_slice.lef: $(SLICE_VIEWS)/voq_slice_slow.lib

slice-views: $(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_CORNERS:%=voq_slice_%.lib) voq_slice.lef)

# TOP
# The top is placed with the slices' abstracts and timing views.
TOP_RESULTS = $(call layout_results,top,voq_top)
TOP_PLACE_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(ROOT)/flow/top/config.mk $(ROOT)/flow/slice/config.mk \
  $(LAYOUT_SCRIPTS) $(addprefix $(ROOT)/flow/scripts/,top_rows.tcl top_pdn.tcl) $(ROOT)/tools/noise_cures.tcl \
  $(addprefix $(SLICE_VIEWS)/,voq_slice.lef voq_slice_slow.lib voq_slice_fast.lib)
$(eval $(call content_stamp,$(BUILD)/top/place.inputs,$(TOP_PLACE_INPUTS)))

$(BUILD)/top/place.done: $(BUILD)/top/place.inputs
	rm -rf $(addprefix $(BUILD)/top/,results logs reports objects) $@
	@date +%s > $(BUILD)/top/place.start
	$(call layout_flow,top,voq_top,$(TOP_NETLIST),$(TOP_SDC),$(LAYOUT_TOP_CORES),place \
	  SLICE_VIEWS=$(SLICE_VIEWS) DONT_USE_CELLS='$(LAYOUT_TOP_PLACE_DONT_USE)')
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

$(ROOT)/runs/slice_routed.png: $(BUILD)/slice/finish.done
	PICTURE_ROUTES=1 $(call picture,$(SLICE_RESULTS)/6_final.def,$@,,480,3200)

$(ROOT)/runs/top_placed.png: $(BUILD)/top/place.done
	$(call picture,$(TOP_RESULTS)/3_place.def,$@,$(SLICE_VIEWS)/voq_slice.lef,640,6400)

pictures: $(ROOT)/runs/slice_placed.png $(ROOT)/runs/slice_routed.png $(ROOT)/runs/top_placed.png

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

# Coverage and mutants are taken at the top, whose RTL holds every module of both levels.
check-function:
	signoff run signoff/voq_top.toml --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/voq_top.function
	signoff run signoff/voq_slice.toml --only lock,design,bench --out $(CHECK_OUT)/voq_slice.function

# SUSTAINED WORKLOAD
# Full-rate streams, each to random queues of its own port in four slices of
# its own, on seeds 1 to 200 of each length: 1,500 bytes, 9,216 bytes, mixed
# lengths of 64 to 9,216 bytes, and mixed lengths of 64 to 256 bytes. A run
# fails below 512 Gb/s either way. The 800 runs go one after another and take
# about 3 h 20 min, so SUSTAINED_SEEDS can name fewer for a quick look. Outside
# CI and sign-off, whose bench holds twelve runs at most.
SUSTAINED_SEEDS = $(shell seq 1 200)
SUSTAINED_RUNS = $(foreach seed,$(SUSTAINED_SEEDS),test=sustained,seed=$(seed),length=1500 \
  test=sustained,seed=$(seed),length=9216 test=sustained,seed=$(seed),length=0 \
  test=sustained,seed=$(seed),length=0,shortest=64,longest=256)

.PHONY: sim-sustained
sim-sustained:
	-$(MAKE) --no-print-directory sim SIM_RUNS='$(SUSTAINED_RUNS)'
	@for run in $(SUSTAINED_RUNS); do \
	  log=$(SIM_DIR)/verilator/$$run.log; \
	  printf '%-52s in %8s  out %8s Gb/s\n' $$run \
	    "$$(sed -n 's/^FIGURE sustained_ingress_gbps //p' $$log)" "$$(sed -n 's/^FIGURE sustained_egress_gbps //p' $$log)"; \
	done
	@! grep -L '^BENCH PASS$$' $(SUSTAINED_RUNS:%=$(SIM_DIR)/verilator/%.log) | grep -q .

# The top's early run times its paths into the slices by the routed slice's views.
check-early: slice-place slice-views synth-top
	signoff run signoff/voq_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(CHECK_OUT)/voq_slice.early
	signoff run signoff/voq_top.toml --early $(TOP_NETLIST) --out $(CHECK_OUT)/voq_top.early

check: check-function layout-ci equiv-slice-placed check-early check-bump-sources check-bump-sources-bad \
  check-own-targets-bad

# TOP FROM PLACEMENT TO GDS
# Each stage goes on from the database that the stage before it saved. The
# tree is balanced against the slices' timing views in SLICE_VIEWS, and the
# GDS waits for the routed slice's own.
TOP_CTS_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,top_cts_prepare.tcl top_cts_finish.tcl port_references.tcl)
$(eval $(call content_stamp,$(BUILD)/top/cts.inputs,$(TOP_CTS_SCRIPTS)))
$(eval $(call content_stamp,$(BUILD)/top/grt.inputs,$(ROOT)/tools/hold_padding.tcl \
  $(addprefix $(ROOT)/flow/scripts/,top_ring_spacing.tcl top_scan_enable.tcl)))
$(eval $(call content_stamp,$(BUILD)/top/eco.inputs,$(addprefix $(ROOT)/flow/scripts/,top_eco.tcl \
  port_references.tcl)))
TOP_SLICE_GDS = $(SLICE_RESULTS)/6_final.gds

# top_stage NAME TARGETS
define top_stage
	@date +%s > $(BUILD)/top/$(1).start
	$(call layout_flow,top,voq_top,$(TOP_NETLIST),$(TOP_SDC),$(LAYOUT_TOP_CORES),$(2) \
	  SLICE_VIEWS=$(SLICE_VIEWS) DONT_USE_CELLS='$(LAYOUT_TOP_DONT_USE)')
	@echo "top $(1) in $$(( $$(date +%s) - $$(cat $(BUILD)/top/$(1).start) )) s"
	touch $(BUILD)/top/$(1).done
endef

$(BUILD)/top/cts.done: $(BUILD)/top/place.done $(BUILD)/top/cts.inputs
	$(call top_stage,cts,do-cts)

$(BUILD)/top/grt.done: $(BUILD)/top/cts.done $(BUILD)/top/grt.inputs
	$(call top_stage,grt,do-5_1_grt)

$(BUILD)/top/route.done: $(BUILD)/top/grt.done
	$(call top_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The last hold misses on the extracted wires, mended in place.
$(BUILD)/top/eco.done: $(BUILD)/top/route.done $(BUILD)/top/eco.inputs
	$(call top_stage,eco,run RUN_SCRIPT=$(ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

# The final database with its DEF, netlist and parasitics.
$(BUILD)/top/finish.done: $(BUILD)/top/eco.done
	$(call top_stage,finish,do-finish)

# The slices' cells come from the routed slice's GDS.
$(BUILD)/top/gds.done: $(BUILD)/top/finish.done $(TOP_SLICE_GDS)
	$(call top_stage,gds,do-gds ADDITIONAL_GDS=$(TOP_SLICE_GDS))

.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-clocks
top-cts: $(BUILD)/top/cts.done
top-grt: $(BUILD)/top/grt.done
top-route: $(BUILD)/top/route.done
top-eco: $(BUILD)/top/eco.done
top-final: $(BUILD)/top/finish.done
top-gds: $(BUILD)/top/gds.done

# Insertion and skew of both clocks, the slices' clock pins against their
# views, the clock gates and the worst slacks, at each corner in a session
# of its own, on a stage's database (TOP_CLOCK_STAGE).
TOP_CLOCK_STAGE ?= 4_cts

top-clocks: $(BUILD)/top/cts.done
	@for corner in slow fast; do \
	  $(call layout_make,top,voq_top,$(TOP_NETLIST),$(TOP_SDC),$(LAYOUT_TOP_CORES)) run \
	    SLICE_VIEWS=$(SLICE_VIEWS) RUN_SCRIPT=$(ROOT)/flow/scripts/top_clock_report.tcl \
	    RUN_LOG_NAME_STEM=clocks_$(TOP_CLOCK_STAGE)_$$corner CORNERS=$$corner \
	    REPORT_STAGE=$(TOP_CLOCK_STAGE) REPORT_FILE=$(BUILD)/top/clocks_$(TOP_CLOCK_STAGE)_$$corner.txt \
	    > /dev/null || exit 1; \
	  cat $(BUILD)/top/clocks_$(TOP_CLOCK_STAGE)_$$corner.txt; echo; \
	done

$(ROOT)/runs/top_routed.png: $(BUILD)/top/finish.done
	PICTURE_ROUTES=1 $(call picture,$(TOP_RESULTS)/6_final.def,$@,$(SLICE_VIEWS)/voq_slice.lef,640,6400)

# OWN SIGN-OFF CHECKS
# The targets that the sign-off command does not measure. Each bad case must
# fail: a pass there means that its check has gone blind.
OWN_CHECKS = $(BUILD)/own_checks

.PHONY: check-own check-own-bad check-own-reset-x check-own-reset-x-bad check-own-slvt check-own-slvt-bad \
  check-own-floorplan-top-bad check-own-scan-shift check-own-scan-shift-bad check-own-scan-shift-top \
  check-own-scan-shift-top-bad check-own-idle-power check-own-idle-power-bad check-own-flat-timing \
  check-own-flat-timing-placed check-own-probes check-own-probes-bad check-own-top-ir check-own-top-ir-bad \
  check-own-targets check-own-targets-bad check-own-slice-coverage check-own-slice-coverage-bad

# own_bad NAME COMMAND
define own_bad
	@if $(2); then \
	  echo "FAIL: the $(1) check passed its bad case"; exit 1; \
	else \
	  echo "PASS: the $(1) check failed its bad case, as it must"; \
	fi
endef

# SLICE COVERAGE ALONE
# Stands in for the slice's coverage check while its whole run is open on
# the simulator's build of the bench (signoff/pending): the same check, run
# alone. Its bad case removes the guard before a null handle in a copy of
# the bench, so that one run stops.
SLICE_COVERAGE_BAD = $(OWN_CHECKS)/slice_coverage_bad

check-own-slice-coverage:
	$(ROOT)/scripts/check_slice_coverage.sh $(ROOT) $(OWN_CHECKS)/slice_coverage $(SIGNOFF_JOBS)

check-own-slice-coverage-bad:
	@rm -rf $(SLICE_COVERAGE_BAD) && mkdir -p $(SLICE_COVERAGE_BAD)/src
	@for f in $(ROOT)/*; do case $$(basename $$f) in tb|build) ;; *) ln -s $$f $(SLICE_COVERAGE_BAD)/src/ ;; esac; done
	@cp -r $(ROOT)/tb $(SLICE_COVERAGE_BAD)/src/tb
	@sed -i 's/(i >= 1 && sent\[i - 1\]\.state/(sent[i - 1].state/' $(SLICE_COVERAGE_BAD)/src/tb/voq_tb.sv
	@if cmp -s $(ROOT)/tb/voq_tb.sv $(SLICE_COVERAGE_BAD)/src/tb/voq_tb.sv; then \
	  echo "FAIL: slice coverage bad case: the guard to remove was not found in the bench"; exit 1; fi
	$(call own_bad,slice coverage alone,$(ROOT)/scripts/check_slice_coverage.sh $(SLICE_COVERAGE_BAD)/src \
	  $(SLICE_COVERAGE_BAD)/run $(SIGNOFF_JOBS))

# FOUR-STATE RESET
# The RTL always, and the synthesized netlists of both levels once they exist.
check-own-reset-x:
	RESET_X_SIM='$(OWN_SIM)' $(ROOT)/scripts/check_reset_x.sh $(OWN_CHECKS)/reset_x/rtl
	@if [ -s $(TOP_NETLIST) ] && [ -s $(SLICE_NETLIST) ]; then \
	  RESET_X_SIM='$(OWN_SIM)' $(ROOT)/scripts/check_reset_x.sh $(OWN_CHECKS)/reset_x/synth \
	    --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST); \
	else \
	  echo "FAIL: reset X: no synthesized netlist of both levels"; exit 1; \
	fi

check-own-reset-x-bad:
	$(call own_bad,reset X,RESET_X_SIM='$(OWN_SIM)' $(ROOT)/scripts/check_reset_x.sh $(OWN_CHECKS)/reset_x/bad \
	  --case $(ROOT)/tests/cases/reset_x_bad)

# SLVT SHARE
# Each level at its latest stage: routed, placed or synthesized.
own_latest = $(firstword $(wildcard $(1)/6_final.v $(1)/3_place.def) $(2))

check-own-slvt:
	$(PYTHON) $(ROOT)/scripts/check_slvt.py $(call own_latest,$(TOP_RESULTS),$(TOP_NETLIST)) \
	  $(call own_latest,$(SLICE_RESULTS),$(SLICE_NETLIST)):8

check-own-slvt-bad:
	$(call own_bad,SLVT share,$(PYTHON) $(ROOT)/scripts/check_slvt.py $(ROOT)/tests/cases/slvt_bad/voq_slvt_heavy.v)

# TOP FLOORPLAN
# Channels, the north strip and its pins; the placed top is checked by
# check-floorplan-top.
check-own-floorplan-top-bad:
	$(call own_bad,top floorplan,$(PYTHON) $(ROOT)/scripts/check_floorplan.py \
	  --config $(ROOT)/tests/cases/floorplan_top_bad/config.mk --def $(ROOT)/tests/cases/floorplan_top_bad/placed.def \
	  --limits $(ROOT)/signoff/voq_top.limits.toml --lef $(ROOT)/tests/cases/floorplan_top_bad/voq_slice.lef)

# SCAN SHIFT
# Both chains of the stitched slice; SCAN_NETLIST may name the routed one.
SCAN_NETLIST ?= $(SLICE_PLACED_NETLIST)

check-own-scan-shift: $(SCAN_NETLIST)
	SCAN_SHIFT_SIM='$(OWN_SIM)' $(PYTHON) $(ROOT)/scripts/check_scan_shift.py $(SCAN_NETLIST) $(OWN_CHECKS)/scan_shift/good

check-own-scan-shift-bad: $(SCAN_NETLIST)
	$(call own_bad,scan shift,SCAN_SHIFT_SIM='$(OWN_SIM)' $(PYTHON) $(ROOT)/scripts/check_scan_shift.py \
	  $(SCAN_NETLIST) $(OWN_CHECKS)/scan_shift/bad --break-link flop)

# The nine chains of the routed top, with the routed slice bound to every
# slice instance. The bad cases cut a link between two top flops, and make
# the ring_clk chain skip one slice.
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_TOP_CHECK = SCAN_SHIFT_SIM='$(OWN_SIM)' $(PYTHON) $(ROOT)/scripts/check_scan_shift.py $(SCAN_TOP_NETLIST) \
  --block $(SCAN_SLICE_NETLIST)

check-own-scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(SCAN_TOP_CHECK) $(OWN_CHECKS)/scan_shift_top/good

check-own-scan-shift-top-bad: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(call own_bad,top scan shift (top link cut),$(SCAN_TOP_CHECK) $(OWN_CHECKS)/scan_shift_top/bad_flop \
	  --break-link flop)
	$(call own_bad,top scan shift (slice skipped),$(SCAN_TOP_CHECK) $(OWN_CHECKS)/scan_shift_top/bad_block \
	  --break-link block)

# IDLE POWER
# On the routed netlists with their parasitics once both levels are routed
# (POWER_STAGE=final), before that on the synthesized ones.
POWER_STAGE ?= synth
ifeq ($(POWER_STAGE),final)
POWER_INPUTS = --top-netlist $(TOP_RESULTS)/6_final.v --slice-netlist $(SLICE_RESULTS)/6_final.v \
  --top-spef $(TOP_RESULTS)/6_final.spef --slice-spef $(SLICE_RESULTS)/6_final.spef
else
POWER_INPUTS = --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST)
endif

check-own-idle-power:
	POWER_SIM='$(OWN_SIM)' POWER_TIMER='$(OWN_TIMER)' $(PYTHON) $(ROOT)/scripts/check_idle_power.py \
	  $(OWN_CHECKS)/power_$(POWER_STAGE) $(POWER_INPUTS)

check-own-idle-power-bad:
	$(call own_bad,idle power,POWER_SIM='$(OWN_SIM)' POWER_TIMER='$(OWN_TIMER)' $(PYTHON) \
	  $(ROOT)/scripts/check_idle_power.py $(OWN_CHECKS)/power_bad $(POWER_INPUTS) --open-root-gate)

# RELEASE TARGETS
# The cells of all levels, the full-load power that the idle-power check
# measured on the routed netlists, and the slack margins of every level's
# sign-off and of flat timing. The bad case has release 1.0's power report,
# a block of 325,000 cells and slack short of both margins.
RELEASE_MAX_CELLS = 300000
RELEASE_MAX_FULL_LOAD_MW = 84.7
RELEASE_MIN_SETUP_PS = 15
RELEASE_MIN_HOLD_PS = 5
RELEASE_LEVELS = voq_slice voq_top voq_top_rev_b
TARGETS_BAD = $(ROOT)/tests/cases/targets_bad

check-own-targets:
	$(PYTHON) $(ROOT)/scripts/check_targets.py $(call own_latest,$(TOP_RESULTS),$(TOP_NETLIST)) \
	  $(call own_latest,$(SLICE_RESULTS),$(SLICE_NETLIST)):8 --power-report $(OWN_CHECKS)/power_final/workload_power.txt \
	  --max-cells $(RELEASE_MAX_CELLS) --max-full-load-mw $(RELEASE_MAX_FULL_LOAD_MW) \
	  $(foreach level,$(RELEASE_LEVELS),--level-report $(level):$(SIGNOFF_OUT)/$(level)/report.json) \
	  --flat-logs $(foreach mode,func shift,$(foreach corner,slow fast,$(OWN_CHECKS)/flat_final/$(mode)_$(corner).log)) \
	  --min-setup-ps $(RELEASE_MIN_SETUP_PS) --min-hold-ps $(RELEASE_MIN_HOLD_PS)

check-own-targets-bad:
	@mkdir -p $(OWN_CHECKS)/targets_bad
	$(call own_bad,release targets,$(PYTHON) $(ROOT)/scripts/check_targets.py $(TARGETS_BAD)/voq_five_cells.v:65000 \
	  --power-report $(TARGETS_BAD)/workload_power.txt --max-cells $(RELEASE_MAX_CELLS) \
	  --max-full-load-mw $(RELEASE_MAX_FULL_LOAD_MW) --level-report voq_slice:$(TARGETS_BAD)/report.json \
	  --flat-logs $(TARGETS_BAD)/func_slow.log $(TARGETS_BAD)/func_fast.log \
	  --min-setup-ps $(RELEASE_MIN_SETUP_PS) --min-hold-ps $(RELEASE_MIN_HOLD_PS) > $(OWN_CHECKS)/targets_bad/check.log)
	@test $$(grep -c '^FAIL: release targets' $(OWN_CHECKS)/targets_bad/check.log) -eq 4 \
	  || { echo "FAIL: the release targets check did not fail all four targets of its bad case"; exit 1; }

# FLAT TIMING
# Both routed levels with the sign-off's parasitics of each and the top's
# port references as its sign-off chose them, so that the check runs after
# the levels' sign-off. Each mode and corner runs in a session of its own,
# as in the sign-off. The placed variant only tries the script, with ideal
# clocks and no wires.
# flat_timing TOP_NETLIST SLICE_NETLIST TOP_PARASITICS SLICE_PARASITICS WITH_SPEF REPORT_DIR TOP_TIMING
define flat_timing
	@mkdir -p $(6)
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  rm -f $(6)/$${mode}_$$corner.rpt; \
	  FLAT_ROOT=$(ROOT) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(1) FLAT_SLICE_NETLIST=$(2) \
	    FLAT_TOP_PARASITICS=$(3) FLAT_SLICE_PARASITICS=$(4) FLAT_SPEF=$(5) FLAT_TOP_TIMING=$(7) \
	    FLAT_REPORT=$(6)/$${mode}_$$corner.rpt \
	    $(OWN_TIMER) $(ROOT)/scripts/flat_timing.tcl > $(6)/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|note):' $(6)/$${mode}_$$corner.log || \
	    { echo "FAIL: flat timing $$mode $$corner: no result, log $(6)/$${mode}_$$corner.log"; failed=1; }; \
	done; done; test $$failed = 0
endef

TOP_FINAL = $(TOP_RESULTS)/6_final
SLICE_FINAL = $(SLICE_RESULTS)/6_final
# Revision B's checks pass its results as TOP_RESULTS, and its wires are
# those of its own level.
FLAT_TOP_LEVEL = $(if $(filter $(REV_B_RESULTS),$(TOP_RESULTS)),voq_top_rev_b,voq_top)
FLAT_TOP_PARASITICS = $(SIGNOFF_OUT)/$(FLAT_TOP_LEVEL)/parasitics
FLAT_SLICE_PARASITICS = $(SIGNOFF_OUT)/voq_slice/parasitics
FLAT_TOP_TIMING = $(SIGNOFF_OUT)/$(FLAT_TOP_LEVEL)/timing

check-own-flat-timing:
	$(call flat_timing,$(TOP_FINAL:%=%.v),$(SLICE_FINAL:%=%.v),$(FLAT_TOP_PARASITICS),$(FLAT_SLICE_PARASITICS),1,$(OWN_CHECKS)/flat_final,$(FLAT_TOP_TIMING))

check-own-flat-timing-placed: $(TOP_PLACED_NETLIST) $(SLICE_PLACED_NETLIST)
	$(call flat_timing,$(TOP_PLACED_NETLIST),$(SLICE_PLACED_NETLIST),,,0,$(OWN_CHECKS)/flat_placed)

# Three bad cases in mission mode at the slow corner: the top read with the
# slice's parasitics must fail on its bare nets, the slice's port
# references on their missing registers, and a 960 ps clock on setup.
FLAT_BAD = $(OWN_CHECKS)/flat_bad
flat_bad_run = FLAT_ROOT=$(ROOT) FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP_NETLIST=$(TOP_FINAL).v \
  FLAT_SLICE_NETLIST=$(SLICE_FINAL).v FLAT_SLICE_PARASITICS=$(FLAT_SLICE_PARASITICS) FLAT_SPEF=1 $(1) \
  $(OWN_TIMER) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_BAD)/$(2).log 2>&1

.PHONY: check-own-flat-timing-bad
check-own-bad: check-own-flat-timing-bad

check-own-flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@if $(call flat_bad_run,FLAT_TOP_PARASITICS=$(FLAT_SLICE_PARASITICS) FLAT_TOP_TIMING=$(FLAT_TOP_TIMING),parasitics); then \
	  echo "FAIL: the flat timing check passed the top with the slice's parasitics"; exit 1; \
	elif ! grep -q '^FAIL: flat timing: [0-9]* loaded nets have no parasitics' $(FLAT_BAD)/parasitics.log; then \
	  echo "FAIL: the flat timing check failed the top with the slice's parasitics, but not on its bare nets"; exit 1; \
	else \
	  echo "PASS: the flat timing check failed the top with the slice's parasitics, as it must"; \
	fi
	@if $(call flat_bad_run,FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_TOP_TIMING=$(SIGNOFF_OUT)/voq_slice/timing,reference); then \
	  echo "FAIL: the flat timing check passed the top with the slice's port references"; exit 1; \
	elif ! grep -q '^FAIL: flat timing: no pin .*, the reference register of clk' $(FLAT_BAD)/reference.log; then \
	  echo "FAIL: the flat timing check failed the top with the slice's port references, but not on their registers"; exit 1; \
	else \
	  echo "PASS: the flat timing check failed the top with the slice's port references, as it must"; \
	fi
	@if $(call flat_bad_run,FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_TOP_TIMING=$(FLAT_TOP_TIMING) \
	    FLAT_SDC=$(ROOT)/tests/cases/flat_timing_bad/voq_top.func.sdc,clock); then \
	  echo "FAIL: the flat timing check passed a 960 ps clock"; exit 1; \
	elif ! grep -q '^FAIL: flat timing func slow setup' $(FLAT_BAD)/clock.log; then \
	  echo "FAIL: the flat timing check failed a 960 ps clock, but not on setup"; exit 1; \
	else \
	  echo "PASS: the flat timing check failed a 960 ps clock on setup, as it must"; \
	fi

# BENCH PROBES
# Every bench run again with a module bound into the bench that looks inside the block. It
# checks each start beat's launch against the window that the reference model infers at the
# pins and the order of every queue by launch, and that full_buffer reaches the bank
# contention, the hold and the claim that it sets up. It also holds every slice to the
# seven busy tracker slots of the interface notes, and checks that full_buffer reaches them in
# slice 7 and that core_reset cuts an enqueue in slice 3's last pointer stage. In every run it
# fails a strobe that finds its slice's core idle, a link word read twice without a write
# between, a prefetch that meets a waiting write of its page and a fill pushed into a full
# fill queue. core_reset must cut a port 1 strobe at a slice edge, full_buffer must leave
# slot 5 of slice 3 as the only slot ready to enqueue and release a page past an empty fill
# entry that names it, and same_queue must have a fill join an empty fill queue over a
# word-present bit left high while its own link word is not queued. The first bad case
# places pages without avoiding the reader's banks, so the contention is never reached. Each
# of the others changes one module, runs one test and must fail on its own probe message
# alone:
#   probes_tracker_bad        staging high mark one row later, eight slots busy in slice 7
#   probes_idle_strobe_bad    idle detect without the reader and its charged pages
#   probes_link_reread_bad    link macro enabled on a fill's request
#   probes_prefetch_wait_bad  last waiting link write held until another joins
#   probes_full_fill_bad      dequeue taken with two fills and dequeues ahead
#   probes_reset_cut_bad      edge registers cleared from the reset pin
#   probes_fill_leftover_bad  word-present bit cleared as fill entry 0 empties
check-own-probes:
	PROBE_SIM='$(OWN_SIM)' $(ROOT)/scripts/check_probes.sh $(OWN_CHECKS)/probes/rtl $(addprefix --run ,$(SIM_RUNS))

comma := ,
probe_run = $(filter test=$(1)$(comma)%,$(SIM_RUNS))
PROBES_BAD_RUN = $(call probe_run,full_buffer)

# probe_bad CASE TEST MESSAGE
define probe_bad
	@if PROBE_SIM='$(OWN_SIM)' $(ROOT)/scripts/check_probes.sh $(OWN_CHECKS)/probes/$(1) \
	    --case $(ROOT)/tests/cases/$(1) --run $(call probe_run,$(2)); then \
	  echo "FAIL: the probes check passed its bad case $(1)"; exit 1; \
	elif ! grep -qE '^PROBE FAIL $(3)' $(OWN_CHECKS)/probes/$(1)/*.log; then \
	  echo "FAIL: the probes check failed its bad case $(1) without its own message"; exit 1; \
	elif grep -h '^PROBE FAIL' $(OWN_CHECKS)/probes/$(1)/*.log | grep -qvE '^PROBE FAIL $(3)'; then \
	  echo "FAIL: the probes check failed its bad case $(1) on another message as well"; exit 1; \
	else \
	  echo "PASS: the probes check failed its bad case $(1) on its own message, as it must"; \
	fi
endef

check-own-probes-bad:
	$(call own_bad,probes,PROBE_SIM='$(OWN_SIM)' $(ROOT)/scripts/check_probes.sh $(OWN_CHECKS)/probes/bad \
	  --case $(ROOT)/tests/cases/probes_bad --run $(PROBES_BAD_RUN))
	$(call probe_bad,probes_tracker_bad,full_buffer,slice 7 had 8 tracker slots busy)
	$(call probe_bad,probes_idle_strobe_bad,egress_alternate,slice [0-7] strobed in cycle [0-9]+ while its core was idle)
	$(call probe_bad,probes_link_reread_bad,same_queue,slice [0-7] read link word [0-9a-f]+ in cycle [0-9]+ without a write)
	$(call probe_bad,probes_prefetch_wait_bad,workload,[0-9]+ prefetch requests met a waiting write of their page)
	$(call probe_bad,probes_full_fill_bad,same_queue,slice [0-7] pushed a fill in cycle [0-9]+ while both fill entries)
	$(call probe_bad,probes_reset_cut_bad,core_reset,no core reset reached a slice with a port 1 strobe)
	$(call probe_bad,probes_fill_leftover_bad,same_queue,no fill joined an empty fill queue over a word-present bit left high)

# BUMP FEED POINTS
# The sign-off's static drop check and the own one feed each rail at its
# bumps, as points on the M9 straps under each pad. The points follow the
# bump settings of the top's flow, and check-bump-sources holds the
# committed list to them.
BUMP_SOURCES = $(ROOT)/signoff/voq_top.bumps.toml
BUMP_FEED_STEP = 2
top_setting = $(shell $(MAKE) -s -f $(ROOT)/flow/top/config.mk PROJECT_ROOT=$(ROOT) \
  --eval 'top-setting: ; @echo $$($(1))' top-setting)
bump_sources = $(PYTHON) $(ROOT)/scripts/bump_sources.py \
  --die $(wordlist 3,4,$(call top_setting,DIE_AREA)) --strip $(call top_setting,NORTH_STRIP_HEIGHT) \
  --pitch $(call top_setting,BUMP_PITCH) --pad $(1) --pairs $(call top_setting,M9_PAIRS_PER_BUMP) \
  --strap-pitch $(call top_setting,M9_STRAP_PITCH) --step $(BUMP_FEED_STEP) --output $(2)

.PHONY: bump-sources check-bump-sources check-bump-sources-bad
bump-sources:
	$(call bump_sources,$(call top_setting,BUMP_PAD),$(BUMP_SOURCES))

check-bump-sources:
	@mkdir -p $(OWN_CHECKS)/bump_sources
	@$(call bump_sources,$(call top_setting,BUMP_PAD),$(OWN_CHECKS)/bump_sources/good.toml)
	@if cmp -s $(OWN_CHECKS)/bump_sources/good.toml $(BUMP_SOURCES); then \
	  echo "PASS: bump feed points equal the top's bump settings"; \
	else \
	  echo "FAIL: $(BUMP_SOURCES) differs from the top's bump settings (make bump-sources)"; exit 1; \
	fi

# The bad case writes the points for a pad 4 um wider.
check-bump-sources-bad:
	@mkdir -p $(OWN_CHECKS)/bump_sources
	@$(call bump_sources,$$(( $(call top_setting,BUMP_PAD) + 4 )),$(OWN_CHECKS)/bump_sources/bad.toml)
	$(call own_bad,bump feed points,cmp -s $(OWN_CHECKS)/bump_sources/bad.toml $(BUMP_SOURCES))

# TOP STATIC DROP
# Each rail of the routed top, in a session of its own, fed at the bump
# points of the sign-off settings, with every slice drawing its full load
# along its M6 supply pins. The good run also notes
# the drop with the pins as drawn, where the solver feeds each pin at its
# centre as the sign-off does. The bad case judges that drop, and must fail
# on a measured drop rather than on an error.
TOP_IR_POWER ?= $(BUILD)/signoff/voq_top/power/instances.tsv
TOP_IR_SEGMENT ?= 5.4
TOP_IR_DIR ?= $(OWN_CHECKS)/top_ir
TOP_IR_TIMEOUT ?= 900
TOP_IR_SOURCES ?= $(BUMP_SOURCES)

# top_ir SEGMENT COMPARE DIR
top_ir = failed=0; pids=; \
  for net in VDD VSS; do \
    mkdir -p $(3)/$$net; \
    TOP_IR_DEF=$(TOP_FINAL).def TOP_IR_SLICE_LEF=$(SLICE_VIEWS)/voq_slice.lef TOP_IR_POWER=$(TOP_IR_POWER) \
      TOP_IR_CONFIG=$(ROOT)/signoff/voq_top.toml TOP_IR_LIMITS=$(ROOT)/signoff/voq_top.limits.toml \
      TOP_IR_SOURCES=$(TOP_IR_SOURCES) TOP_IR_SOURCE_SPAN=$(BUMP_FEED_STEP) \
      TOP_IR_SEGMENT=$(1) TOP_IR_COMPARE=$(2) TOP_IR_NETS=$$net TOP_IR_DIR=$(3)/$$net \
      timeout $(TOP_IR_TIMEOUT) $(OWN_GRID_SOLVER) $(ROOT)/scripts/top_ir.tcl > $(3)/$$net.log 2>&1 & \
    pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || failed=1; done; \
  for net in VDD VSS; do \
    grep -E '^(PASS|FAIL|note):' $(3)/$$net.log; \
    grep -qE '^(PASS|FAIL)' $(3)/$$net.log || { echo "FAIL: top IR $$net: no result, log $(3)/$$net.log"; failed=1; }; \
  done; \
  test $$failed = 0

check-own-top-ir:
	@$(call top_ir,$(TOP_IR_SEGMENT),1,$(TOP_IR_DIR)/segments)

check-own-top-ir-bad:
	@if $(call top_ir,0,0,$(TOP_IR_DIR)/drawn); then \
	  echo "FAIL: the top IR check passed its bad case"; exit 1; \
	elif ! grep -q '^FAIL: top IR [A-Z]*: worst drop' $(TOP_IR_DIR)/drawn/VDD.log $(TOP_IR_DIR)/drawn/VSS.log; then \
	  echo "FAIL: the top IR check failed its bad case without a measured drop"; exit 1; \
	else \
	  echo "PASS: the top IR check failed its bad case on the drop, as it must"; \
	fi

check-own: check-own-reset-x check-own-slvt check-floorplan-top check-own-scan-shift check-own-scan-shift-top \
  check-own-idle-power check-own-targets check-own-flat-timing check-own-probes check-own-top-ir check-bump-sources

check-own-bad: check-own-reset-x-bad check-own-slvt-bad check-own-floorplan-top-bad check-own-scan-shift-bad \
  check-own-scan-shift-top-bad check-own-idle-power-bad check-own-targets-bad check-own-probes-bad check-own-top-ir-bad \
  check-bump-sources-bad

# STAGES ON THE ROUTED BASE
include $(ROOT)/mk/rev_b.mk
