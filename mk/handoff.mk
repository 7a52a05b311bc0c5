# HAND-OFF VIEWS
# What the chip team places, for each revision: the merged GDS, the
# abstract and pin placement, the netlists, and the parasitics, timing
# views and constraints of every corner. Each folder holds the views alone,
# with the logs below it. Run with -j3: every session takes one thread.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_READER = openroad -no_splash -no_init -exit -threads 1
HANDOFF_LAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

# Each revision waits for its own GDS. The stamps may name another build
# whose results are read in place.
HANDOFF_BASE_DONE ?= $(BUILD)/top/gds.done
HANDOFF_REV_B_DONE ?= $(BUILD)/rev_b/rev_b.done
handoff_results_base = $(TOP_RESULTS)
handoff_results_rev_b = $(BUILD)/rev_b/results

HANDOFF_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,handoff_constraints.tcl handoff_model.tcl handoff_abstract.tcl) \
  $(ROOT)/constraints/voq_top.sdc $(ROOT)/constraints/voq_top.func.sdc $(ROOT)/constraints/voq_top.shift.sdc

.PHONY: handoff handoff-base handoff-rev-b handoff-timing-base handoff-timing-rev-b check-handoff-bad

# handoff_session REVISION SCRIPT CORNER LOG
handoff_session = HANDOFF_RESULTS=$(handoff_results_$(1)) HANDOFF_REVISION=$(1) HANDOFF_CORNER=$(3) \
  HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_SLICE_VIEWS=$(SLICE_VIEWS) HANDOFF_ROOT=$(ROOT) \
  $(HANDOFF_TOOL) $(ROOT)/flow/scripts/$(2) > $(4) 2>&1 || (tail -n 20 $(4); exit 1)

# handoff_read VIEWS STEP LOG
# A view fails when its reader stops or warns about it.
handoff_read = HANDOFF_VIEWS=$(1) HANDOFF_STEP=$(2) HANDOFF_BLOCKS=voq_slice $(HANDOFF_READER) \
  $(ROOT)/scripts/handoff_read.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|note):' $(3); \
  if grep -E '\[(ERROR|WARNING) [A-Z]+-[0-9]+\].*$(1)/' $(3); then status=1; fi; \
  grep -qE '^PASS' $(3) || status=1; \
  test $$status = 0

# handoff_revision REVISION DONE
define handoff_revision
.SECONDARY: $(foreach step,constraints model,$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/logs/$(step)_%.done)) \
  $(foreach side,flat model,$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/logs/ports_$(side)_%.tsv))

# Parasitics and the constraints of both modes, one corner a session
$(HANDOFF)/$(1)/logs/constraints_%.done: $(2) $(HANDOFF_SCRIPTS)
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),handoff_constraints.tcl,$$*,$$(@D)/constraints_$$*.log)
	touch $$@

# Timing view of a corner, from that corner's hand-off constraints
$(HANDOFF)/$(1)/logs/model_%.done: $(HANDOFF)/$(1)/logs/constraints_%.done
	$$(call handoff_session,$(1),handoff_model.tcl,$$*,$$(@D)/model_$$*.log)
	touch $$@

$(HANDOFF)/$(1)/logs/abstract.done: $(2) $(HANDOFF_SCRIPTS)
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),handoff_abstract.tcl,,$$(@D)/abstract.log)
	touch $$@

# The top's netlist names the slice, so the slice's netlist, abstract and
# timing views go with it.
$(HANDOFF)/$(1)/logs/copies.done: $(2)
	mkdir -p $$(@D)
	cp $$(handoff_results_$(1))/6_final.gds $(HANDOFF)/$(1)/voq_top.gds
	cp $$(handoff_results_$(1))/6_final.v $(HANDOFF)/$(1)/voq_top.v
	cp $$(SLICE_RESULTS)/6_final.v $(HANDOFF)/$(1)/voq_slice.v
	cp $$(SLICE_VIEWS)/voq_slice.lef $(HANDOFF_CORNERS:%=$$(SLICE_VIEWS)/voq_slice_%.lib) $(HANDOFF)/$(1)/
	touch $$@

# Every view read back, the physical ones and then each corner
$(HANDOFF)/$(1)/logs/read.done: $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/logs/model_%.done) \
    $(HANDOFF)/$(1)/logs/abstract.done $(HANDOFF)/$(1)/logs/copies.done \
    $(ROOT)/scripts/handoff_read.tcl $(ROOT)/scripts/handoff_gds.py
	@failed=0; for step in physical $(HANDOFF_CORNERS); do \
	  ( $$(call handoff_read,$(HANDOFF)/$(1),$$$$step,$$(@D)/read_$$$$step.log) ) || failed=1; \
	done; \
	$$(HANDOFF_LAYOUT_PYTHON) $$(ROOT)/scripts/handoff_gds.py $(HANDOFF)/$(1)/voq_top.gds --lef $(HANDOFF)/$(1)/voq_top.lef \
	  || failed=1; \
	test $$$$failed = 0
	touch $$@

handoff-$(subst _,-,$(1)): $(HANDOFF)/$(1)/logs/read.done

# PORT TIMING
# Setup and hold at every port, from the top's timing view under a shell
# and from the flat design with both routed levels, under the same
# hand-off constraints, one corner and side a session.
$(HANDOFF)/$(1)/logs/ports_%.tsv: $(HANDOFF)/$(1)/logs/read.done $(ROOT)/scripts/handoff_ports.tcl
	side=$$(word 1,$$(subst _, ,$$*)); corner=$$(word 2,$$(subst _, ,$$*)); \
	HANDOFF_VIEWS=$(HANDOFF)/$(1) HANDOFF_CORNER=$$$$corner HANDOFF_MODE=func HANDOFF_SIDE=$$$$side \
	  HANDOFF_SLICE_NETLIST=$$(SLICE_RESULTS)/6_final.v HANDOFF_SLICE_SPEF=$$(SLICE_RESULTS)/6_final.spef \
	  HANDOFF_REPORT=$$@ $$(HANDOFF_TOOL) $$(ROOT)/scripts/handoff_ports.tcl > $$(@:.tsv=.log) 2>&1 \
	  || (rm -f $$@; tail -n 20 $$(@:.tsv=.log); exit 1)

handoff-timing-$(subst _,-,$(1)): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/logs/ports_flat_$(corner).tsv \
    $(HANDOFF)/$(1)/logs/ports_model_$(corner).tsv)
	$$(PYTHON) $$(ROOT)/scripts/handoff_compare.py --out $(HANDOFF)/$(1)/logs/port_timing.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/$(1)/logs/ports_flat_$(corner).tsv \
	    $(HANDOFF)/$(1)/logs/ports_model_$(corner).tsv)
endef

$(eval $(call handoff_revision,base,$(HANDOFF_BASE_DONE)))
$(eval $(call handoff_revision,rev_b,$(HANDOFF_REV_B_DONE)))

handoff: handoff-base handoff-rev-b

# BAD VIEWS
# A small block whose abstract and timing view are cut short, whose
# parasitics leave out a loaded net, whose constraints compute their
# delays, whose pin file misses a port, and whose GDS is larger than its
# abstract, holds a cell without layout and a second top cell. Every check
# must fail on it, and the port timing must fail on a view that leaves a
# hold check out.
HANDOFF_BAD = $(ROOT)/tests/cases/handoff_bad
HANDOFF_BAD_CHECKS = 'voq_top.lef does not read' 'voq_top_slow.lib does not read' 'unannotated' 'computes a value' \
  'has no row for' 'top cells' 'the abstract 0 0' 'have no layout'

check-handoff-bad:
	@mkdir -p $(HANDOFF)/bad
	@for step in physical slow; do \
	  HANDOFF_VIEWS=$(HANDOFF_BAD) HANDOFF_STEP=$$step $(HANDOFF_READER) $(ROOT)/scripts/handoff_read.tcl \
	    > $(HANDOFF)/bad/$$step.log 2>&1 && { echo "FAIL: the hand-off views' $$step read passed its bad case"; exit 1; }; \
	  grep '^FAIL' $(HANDOFF)/bad/$$step.log; \
	done; \
	$(HANDOFF_LAYOUT_PYTHON) $(HANDOFF_BAD)/make_gds.py $(HANDOFF)/bad/voq_top.gds; \
	$(HANDOFF_LAYOUT_PYTHON) $(ROOT)/scripts/handoff_gds.py $(HANDOFF)/bad/voq_top.gds --lef $(HANDOFF_BAD)/voq_top.lef \
	  > $(HANDOFF)/bad/gds.log 2>&1 && { echo "FAIL: the hand-off views' GDS check passed its bad case"; exit 1; }; \
	grep '^FAIL' $(HANDOFF)/bad/gds.log; \
	for check in $(HANDOFF_BAD_CHECKS); do \
	  grep -q "^FAIL: .*$$check" $(HANDOFF)/bad/*.log \
	    || { echo "FAIL: the hand-off views' check '$$check' passed its bad case"; exit 1; }; \
	done; \
	echo "PASS: the hand-off views' checks failed their bad case, as they must"
	$(call own_bad,hand-off port timing,$(PYTHON) $(ROOT)/scripts/handoff_compare.py --out $(HANDOFF)/bad/port_timing.txt \
	  --corner slow $(ROOT)/tests/cases/handoff_ports_bad/flat_slow.tsv $(ROOT)/tests/cases/handoff_ports_bad/model_slow.tsv)

clean::
	rm -rf $(HANDOFF)
