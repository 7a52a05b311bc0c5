SYNTH_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SYNTH_ROOT := $(abspath $(dir $(SYNTH_MAKEFILE))..)
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

# LIBRARIES
# Slow corner in the flavours that the layout uses, regular threshold first. The first file sets the units
# (ps, fF), so the memories, whose views are in ns and pF, come last.
SYNTH_FLAVOURS := RVT LVT SLVT
SYNTH_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256
SYNTH_LIBERTY := $(foreach vt,$(SYNTH_FLAVOURS), \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB)/$(macro).lib)
SYNTH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_FLAVOURS),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
	$(foreach macro,$(SYNTH_MACROS),$(ASAP7_LEF)/$(macro).lef)

# Scan flops, clock gates and latches are placed by hand or by the scan step, and DFFHQx4 has no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

SYNTH_RTL := $(sort $(wildcard $(SYNTH_ROOT)/rtl/*.sv))
SYNTH_SCRIPT := $(SYNTH_ROOT)/tools/synth.tcl
SYNTH_CONSTRAINTS := $(SYNTH_ROOT)/constraints
SLICE_SYNTH := $(SYNTH_ROOT)/build/slice/synth
TOP_SYNTH := $(SYNTH_ROOT)/build/top/synth

# A Liberty view of the placed slice, once its flow has written one, times the top's paths into the slices
SLICE_VIEW ?=

# synthesize TOP BLACK_BOXES EXTRA_LIBERTY
# The RTL is copied first and read from the copy, which the equivalence check later takes as its reference.
define synthesize
	rm -rf $(@D)/stages $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(SYNTH_RTL) $(@D)/rtl/
	@echo "synthesis of $(1) in $(@D)"
	@cd $(SYNTH_ROOT) && env SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=$(SYNTH_CONSTRAINTS)/$(1).func.sdc \
	    SYNTH_BLACKBOX="$(2)" SYNTH_LIBERTY="$(SYNTH_LIBERTY) $(3)" SYNTH_LEF="$(SYNTH_LEF)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(addprefix $(@D)/rtl/,$(notdir $(SYNTH_RTL)))" \
	    gatesyn $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || (tail -n 20 $(@D)/synth.log; exit 1)
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log
	@cat $(@D)/counts.txt
endef

# The flow reads one self-contained file, so the shared part is written in place of its source line
define inline_sdc
	mkdir -p $(@D)
	sed -e '/^source \[file join/{r $(word 2,$^)' -e 'd}' $< > $@
endef

.PHONY: synth-slice synth-top

synth-slice: $(SLICE_SYNTH)/voq_slice.v $(SLICE_SYNTH)/voq_slice.sdc

synth-top: $(TOP_SYNTH)/voq_top.v $(TOP_SYNTH)/voq_top.sdc

$(SLICE_SYNTH)/voq_slice.v: $(SYNTH_RTL) $(SYNTH_SCRIPT) $(SYNTH_MAKEFILE) \
		$(SYNTH_CONSTRAINTS)/voq_slice.func.sdc $(SYNTH_CONSTRAINTS)/voq_slice.sdc
	$(call synthesize,voq_slice,,)

$(TOP_SYNTH)/voq_top.v: $(SYNTH_RTL) $(SYNTH_SCRIPT) $(SYNTH_MAKEFILE) \
		$(SYNTH_CONSTRAINTS)/voq_top.func.sdc $(SYNTH_CONSTRAINTS)/voq_top.sdc $(SLICE_VIEW)
	$(call synthesize,voq_top,voq_slice,$(SLICE_VIEW))

$(SLICE_SYNTH)/voq_slice.sdc: $(SYNTH_CONSTRAINTS)/voq_slice.func.sdc $(SYNTH_CONSTRAINTS)/voq_slice.sdc
	$(inline_sdc)

$(TOP_SYNTH)/voq_top.sdc: $(SYNTH_CONSTRAINTS)/voq_top.func.sdc $(SYNTH_CONSTRAINTS)/voq_top.sdc
	$(inline_sdc)
