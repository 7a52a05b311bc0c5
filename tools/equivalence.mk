# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below.
EQUIV_SLICE := $(shell readlink -f $(SYNTH_ROOT)/build)/slice/equiv
EQUIV_SLICE_NETLIST ?= $(SLICE_SYNTH)/voq_slice.v
EQUIV_SLICE_STAGES ?= $(SLICE_SYNTH)/stages
EQUIV_SLICE_RTL = $(wildcard $(SLICE_SYNTH)/rtl/*.sv)
EQUIV_SLICE_JOB := $(SYNTH_ROOT)/tools/voq_slice.equiv.yaml
EQUIV_SCAN_OUTPUTS := scan_out

# The placed slice, written out as a netlist; its scan flops and chains are compared with scan_en held at 0
SLICE_PLACED_DB ?= $(SYNTH_ROOT)/build/slice/results/asap7/voq_slice/base/3_place.odb
SLICE_PLACED_NETLIST := $(SYNTH_ROOT)/build/slice/placed/voq_slice.v

# equivalence NETLIST
define equivalence
	rm -rf $(EQUIV_SLICE)
	mkdir -p $(EQUIV_SLICE)/inputs
	@echo "reference of voq_slice in $(EQUIV_SLICE), against $(1)"
	@gatesyn ref --top voq_slice --threads 4 $(addprefix --lib ,$(SYNTH_LIBERTY)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(EQUIV_SLICE)/inputs/findings.txt \
	    -o $(EQUIV_SLICE)/inputs/reference.v $(EQUIV_SLICE_RTL) > $(EQUIV_SLICE)/reference.log 2>&1 \
	    || (tail -n 20 $(EQUIV_SLICE)/reference.log; exit 1)
	python3 $(SYNTH_ROOT)/tools/drop_ports.py $(1) $(EQUIV_SLICE)/inputs/netlist.v $(EQUIV_SCAN_OUTPUTS)
	cp -r $(EQUIV_SLICE_STAGES) $(EQUIV_SLICE)/inputs/stages
	@{ cat $(EQUIV_SLICE_JOB); \
	  echo "liberty_files: [$$(printf "'%s', " $(SYNTH_LIBERTY) | sed 's/, $$//')]"; } > $(EQUIV_SLICE)/job.yaml
	cd $(EQUIV_SLICE) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict|differ at|not decided' run.log; exit $$status
endef

.PHONY: equiv-slice equiv-slice-placed

equiv-slice: $(EQUIV_SLICE_NETLIST) $(EQUIV_SLICE_JOB)
	$(call equivalence,$(EQUIV_SLICE_NETLIST))

equiv-slice-placed: $(SLICE_PLACED_NETLIST) $(EQUIV_SLICE_JOB)
	$(call equivalence,$(SLICE_PLACED_NETLIST))

$(SLICE_PLACED_NETLIST): $(SLICE_PLACED_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	laypnr -exit -no_init -threads 4 $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || (tail -n 20 $(@D)/write_netlist.log; exit 1)
