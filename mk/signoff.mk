# RELEASE RUN
# Every level is rebuilt to GDS, the sign-off command runs whole on each,
# then the project's own checks. Each step leaves a record and the summary
# fails at the end, so that one failing level never stops the rest.
SIGNOFF_JOBS ?= 14
SIGNOFF_ARGS ?=

# Testing the run itself: SIGNOFF_ONLY=lock,design passes --only to each
# level and writes the levels' reports under signoff_test, so that the last
# whole runs stay. SIGNOFF_CHECKS can name fewer own checks. A test keeps
# its records and summary under signoff_test names and ends PARTIAL at best.
SIGNOFF_ONLY ?=
SIGNOFF_ALL_CHECKS = check-own-scan-shift check-own-scan-shift-top check-own-reset-x check-own-flat-timing \
  check-floorplan check-floorplan-top check-own-slvt check-own-idle-power check-own-targets check-own-probes check-own-top-ir \
  check-bump-sources check-own-slice-feed check-own-rev-b check-own-slice-coverage
SIGNOFF_CHECKS ?= $(SIGNOFF_ALL_CHECKS)
SIGNOFF_LEFT_OUT = $(filter-out $(SIGNOFF_CHECKS),$(SIGNOFF_ALL_CHECKS))
SIGNOFF_PARTIAL = $(strip $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(SIGNOFF_LEFT_OUT),fewer own checks))
SIGNOFF_NAME = $(if $(SIGNOFF_PARTIAL),signoff_test,signoff)
SIGNOFF_OUT ?= $(BUILD)/$(if $(SIGNOFF_ONLY),signoff_test,signoff)
SIGNOFF_STEPS = $(BUILD)/$(SIGNOFF_NAME)_steps
SIGNOFF_SUMMARY = $(BUILD)/$(SIGNOFF_NAME)_summary.txt

# A top's run took 112 minutes on 14 cores, 92 of them in DRC (top-r10).
# The two tops run one after the other, because two DRC runs of that size
# side by side may not fit in memory. SIGNOFF_TOPS_TOGETHER=1 runs them side
# by side on half the cores each.
SIGNOFF_TOPS_TOGETHER ?= 0
SIGNOFF_TOP_JOBS = $(if $(filter 1,$(SIGNOFF_TOPS_TOGETHER)),$(shell echo $$(( $(SIGNOFF_JOBS) / 2 ))),$(SIGNOFF_JOBS))

# Time-outs in seconds: a step that hangs must end as cannot run.
SIGNOFF_BUILD_TIMEOUT ?= 14400
SIGNOFF_LEVEL_TIMEOUT ?= 21600
SIGNOFF_CHECK_TIMEOUT ?= 7200

SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile
SIGNOFF_STEP = cd $(ROOT) && $(ROOT)/scripts/signoff_step.sh $(SIGNOFF_STEPS)

# signoff_build TARGET NEEDS
signoff_build = $(SIGNOFF_STEP) build $(1) --needs '$(2)' --timeout $(SIGNOFF_BUILD_TIMEOUT) -- \
  $(SIGNOFF_MAKE) $(1)

# signoff_level NAME NEEDS JOBS
signoff_level = $(SIGNOFF_STEP) level $(1) --needs '$(2)' --files signoff/$(1).toml \
  --timeout $(SIGNOFF_LEVEL_TIMEOUT) -- signoff run signoff/$(1).toml -j $(3) --out $(SIGNOFF_OUT)/$(1) \
  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_ARGS)

# signoff_check TARGET NEEDS FILES MAKE_ARGUMENTS
signoff_check = $(if $(filter $(1),$(SIGNOFF_CHECKS)),$(SIGNOFF_STEP) check $(1) --needs '$(2)' --files '$(3)' \
  --timeout $(SIGNOFF_CHECK_TIMEOUT) -- $(SIGNOFF_MAKE) $(1) $(4))

SIGNOFF_BUILDS = slice-final slice-views top-gds rev-b
SIGNOFF_LEVELS = voq_slice voq_top voq_top_rev_b

# OWN CHECKS
# Each names the files that it must read, so that none falls back on an
# earlier stage. The top's drop check takes the power of the top's run.
SIGNOFF_ROUTED = $(TOP_FINAL).v $(SLICE_FINAL).v
SIGNOFF_PARASITICS = $(TOP_FINAL).spef $(SLICE_FINAL).spef
SIGNOFF_TOP_POWER = $(SIGNOFF_OUT)/voq_top/power/instances.tsv

.PHONY: signoff check-signoff-summary-bad

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@date +%s > $(SIGNOFF_STEPS)/started

# BUILDS
	@$(call signoff_build,slice-final,)
	@$(call signoff_build,slice-views,slice-final)
	@$(call signoff_build,top-gds,slice-final slice-views)
	@$(call signoff_build,rev-b,top-gds)

# LEVELS
# The slice runs first, because the top's levels check reads its report.
	@$(call signoff_level,voq_slice,slice-final slice-views,$(SIGNOFF_JOBS))
ifeq ($(SIGNOFF_TOPS_TOGETHER),1)
	@{ $(call signoff_level,voq_top,top-gds,$(SIGNOFF_TOP_JOBS)) & \
	  $(call signoff_level,voq_top_rev_b,rev-b,$(SIGNOFF_TOP_JOBS)) & wait; }
else
	@$(call signoff_level,voq_top,top-gds,$(SIGNOFF_TOP_JOBS))
	@$(call signoff_level,voq_top_rev_b,rev-b,$(SIGNOFF_TOP_JOBS))
endif

# OWN CHECKS
	@$(call signoff_check,check-own-scan-shift,slice-final,$(SLICE_FINAL).v,SCAN_NETLIST=$(SLICE_FINAL).v)
	@$(call signoff_check,check-own-scan-shift-top,slice-final top-gds,$(SIGNOFF_ROUTED),)
	@$(call signoff_check,check-own-reset-x,top-gds,$(TOP_NETLIST) $(SLICE_NETLIST),)
	@$(call signoff_check,check-own-flat-timing,top-gds,$(SIGNOFF_ROUTED) \
	  $(foreach corner,SS FF,$(FLAT_TOP_PARASITICS)/$(corner).spef $(FLAT_SLICE_PARASITICS)/$(corner).spef \
	    $(foreach mode,func shift,$(FLAT_TOP_TIMING)/$(mode)/$(corner)/effective.sdc)),)
	@$(call signoff_check,check-floorplan,slice-final,$(SLICE_RESULTS)/3_place.def,)
	@$(call signoff_check,check-floorplan-top,top-gds,$(TOP_RESULTS)/3_place.def $(SLICE_VIEWS)/voq_slice.lef,)
	@$(call signoff_check,check-own-slvt,top-gds,$(SIGNOFF_ROUTED),)
	@$(call signoff_check,check-own-idle-power,top-gds,$(SIGNOFF_ROUTED) $(SIGNOFF_PARASITICS),POWER_STAGE=final)
	@$(call signoff_check,check-own-targets,top-gds check-own-idle-power check-own-flat-timing,$(SIGNOFF_ROUTED) \
	  $(OWN_CHECKS)/power_final/workload_power.txt $(RELEASE_LEVELS:%=$(SIGNOFF_OUT)/%/report.json),)
	@$(call signoff_check,check-own-probes,,,)
	@$(call signoff_check,check-own-top-ir,top-gds,$(SIGNOFF_TOP_POWER) $(TOP_FINAL).def $(SLICE_VIEWS)/voq_slice.lef, \
	  TOP_IR_POWER=$(SIGNOFF_TOP_POWER))
	@$(call signoff_check,check-bump-sources,,,)
	@$(call signoff_check,check-own-slice-feed,top-gds,$(TOP_FINAL).def $(SLICE_VIEWS)/voq_slice.lef,)
	@$(call signoff_check,check-own-rev-b,rev-b,,)
	@$(call signoff_check,check-own-slice-coverage,,,)

# SUMMARY
	@echo
	@$(PYTHON) $(ROOT)/scripts/signoff_summary.py $(SIGNOFF_STEPS) --out $(SIGNOFF_SUMMARY) \
	  --expect '$(SIGNOFF_BUILDS) $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS)' --partial '$(SIGNOFF_PARTIAL)' \
	  --left-out '$(SIGNOFF_LEFT_OUT)'

# The summary must fail on a run with an open level, a check that could not
# run and a step that left no record; the same records without those pass.
SIGNOFF_SUMMARY_BAD = $(ROOT)/tests/cases/signoff_summary_bad

check-signoff-summary-bad:
	@mkdir -p $(BUILD)/signoff_summary_bad
	@$(PYTHON) $(ROOT)/scripts/signoff_summary.py $(SIGNOFF_SUMMARY_BAD) --out $(BUILD)/signoff_summary_bad/passed.txt \
	  --expect 'slice-final voq_slice check-own-slvt' > /dev/null \
	  || { echo "FAIL: the summary failed records that all passed"; exit 1; }
	$(call own_bad,release summary,$(PYTHON) $(ROOT)/scripts/signoff_summary.py $(SIGNOFF_SUMMARY_BAD) \
	  --out $(BUILD)/signoff_summary_bad/failed.txt \
	  --expect 'slice-final voq_slice voq_top check-own-slvt check-own-flat-timing check-own-top-ir' > /dev/null)
	@grep -E '^make signoff: |(OPEN|CANNOT RUN) ' $(BUILD)/signoff_summary_bad/failed.txt
