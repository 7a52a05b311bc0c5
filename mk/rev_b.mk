# REVISION B
# The routed base top with the north strip cut off, built in a folder of its
# own from the base's final database. It runs again when the content of the
# base or of its own scripts changes. Its results carry the base's names.
REV_B = $(BUILD)/rev_b
REV_B_RESULTS = $(REV_B)/results
REV_B_START = $(TOP_RESULTS)/6_final
REV_B_CORES = 4

.PHONY: rev-b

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
