# REVISION B
# The routed base top with the north strip cut off, built in a folder of its
# own from the base's final database. It runs again when the content of the
# base or of its own scripts changes. Its results carry the base's names.
REV_B = $(BUILD)/rev_b
REV_B_RESULTS = $(REV_B)/results
REV_B_START = $(TOP_RESULTS)/6_final
REV_B_CORES = 4

.PHONY: rev-b check-own-rev-b check-own-floorplan-rev-b check-own-floorplan-rev-b-bad

REV_B_INPUTS = $(REV_B_START).odb $(REV_B_START).sdc $(TOP_SLICE_GDS) \
  $(addprefix $(SLICE_VIEWS)/,voq_slice.lef voq_slice_slow.lib voq_slice_fast.lib) \
  $(ROOT)/flow/rev_b/config.mk $(ROOT)/flow/top/config.mk $(ROOT)/tools/layout.mk \
  $(addprefix $(ROOT)/flow/scripts/,rev_b.tcl top_pdn.tcl check_power.tcl final_report.tcl)

$(REV_B_START).odb $(REV_B_START).sdc: $(BUILD)/top/gds.done
$(eval $(call content_stamp,$(REV_B)/rev_b.inputs,$(REV_B_INPUTS)))

# rev_b_flow TARGETS
rev_b_flow = $(call layout_make,rev_b,voq_top,$(TOP_NETLIST),$(TOP_SDC),$(REV_B_CORES)) \
  RESULTS_DIR=$(REV_B_RESULTS) SLICE_VIEWS=$(SLICE_VIEWS) $(1)

$(REV_B)/rev_b.done: $(REV_B)/rev_b.inputs
	rm -rf $(REV_B_RESULTS) $(addprefix $(REV_B)/,logs reports objects) $@
	mkdir -p $(REV_B_RESULTS)
	@date +%s > $(REV_B)/rev_b.start
	cp $(REV_B_START).odb $(REV_B_RESULTS)/base.odb
	cp $(REV_B_START).sdc $(REV_B_RESULTS)/base.sdc
	cp $(REV_B_START).sdc $(REV_B_RESULTS)/5_route.sdc
	$(call rev_b_flow,run RUN_SCRIPT=$(ROOT)/flow/scripts/rev_b.tcl RUN_LOG_NAME_STEM=5_rev_b)
	$(call rev_b_flow,do-finish)
	$(call rev_b_flow,do-gds ADDITIONAL_GDS=$(TOP_SLICE_GDS))
	@echo "revision B in $$(( $$(date +%s) - $$(cat $(REV_B)/rev_b.start) )) s"
	touch $@

rev-b: $(REV_B)/rev_b.done

# OWN CHECKS ON REVISION B
# The base's own checks, run again on revision B's results. The drop check
# takes the power of revision B's own sign-off run (REV_B_POWER).
REV_B_POWER ?= $(BUILD)/signoff/voq_top_rev_b/power/instances.tsv
REV_B_OWN = $(MAKE) --no-print-directory TOP_RESULTS=$(REV_B_RESULTS) OWN_CHECKS=$(OWN_CHECKS)/rev_b

check-own-floorplan-rev-b: $(REV_B)/rev_b.done
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --config $(ROOT)/flow/top/config.mk \
	  --def $(REV_B_RESULTS)/6_final.def --base $(REV_B_START).def \
	  --limits $(ROOT)/signoff/voq_top.limits.toml --lef $(SLICE_VIEWS)/voq_slice.lef

# The bad case moves one west pin by a track, and must fail on the pins.
REV_B_BAD = $(ROOT)/tests/cases/rev_b_pins_bad

check-own-floorplan-rev-b-bad:
	@mkdir -p $(OWN_CHECKS)
	@if $(PYTHON) $(ROOT)/scripts/check_floorplan.py --config $(REV_B_BAD)/config.mk \
	    --def $(REV_B_BAD)/rev_b.def --base $(REV_B_BAD)/base.def \
	    --limits $(ROOT)/signoff/voq_top.limits.toml --lef $(REV_B_BAD)/voq_slice.lef \
	    > $(OWN_CHECKS)/rev_b_pins_bad.log 2>&1; then \
	  cat $(OWN_CHECKS)/rev_b_pins_bad.log; \
	  echo "FAIL: the revision B floorplan check passed its bad case"; exit 1; \
	elif ! grep '^FAIL: pins as in the base' $(OWN_CHECKS)/rev_b_pins_bad.log; then \
	  cat $(OWN_CHECKS)/rev_b_pins_bad.log; \
	  echo "FAIL: the revision B floorplan check failed its bad case, but not on the pins"; exit 1; \
	else \
	  echo "PASS: the revision B floorplan check failed its bad case on the pins, as it must"; \
	fi

REV_B_OWN_CHECKS = check-own-flat-timing check-own-scan-shift-top check-own-idle-power check-own-slvt \
  check-own-top-ir

check-own-rev-b: $(REV_B)/rev_b.done
	@failed=0; \
	for check in check-own-floorplan-rev-b check-own-floorplan-rev-b-bad; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	for check in $(REV_B_OWN_CHECKS); do \
	  $(REV_B_OWN) POWER_STAGE=final TOP_IR_POWER=$(REV_B_POWER) $$check || failed=1; \
	done; \
	test $$failed = 0
