# TESTBENCH RUNS
# One word a run, its plusargs joined by commas, in the form that names the run at sign-off.
# design.json lists the same runs as "+test=workload +seed=1" and so on.
SIM_RUNS := \
  test=workload,seed=1 \
  test=random,seed=2 \
  test=same_queue,seed=3 \
  test=full_buffer,seed=4 \
  test=egress_alternate,seed=5 \
  test=credit_starve,seed=6 \
  test=race,seed=7 \
  test=core_reset,seed=8 \
  test=ring_reset,seed=9 \
  test=ring_access,seed=10 \
  test=idle,seed=11 \
  test=queue_sweep,seed=12

SIM_TOP    := voq_tb
SIM_BENCH  := tb/voq_ref_model.sv tb/voq_agents.sv tb/voq_tb.sv
SIM_RTL    ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.v))
SIM_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
SIM_PERIOD := 1.0                  # clk period in ns, as sign-off appends it
SIM_DIR    ?= build/tb
SIM_JOBS   ?= 4

# Each run must end with BENCH PASS, not counting the simulator's own closing lines that start
# with a dash. The times are printed against the 40 s budget for all runs together.
define sim_check
	@pass=1; total=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  took=$$(echo "$$end - $$start" | bc); total=$$(echo "$$total + $$took" | bc); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH PASS$$'; then verdict=pass; else verdict=FAIL; pass=0; fi; \
	  printf '%-32s %-4s %6.2f s\n' $$run $$verdict $$took; \
	done; \
	printf '%-32s      %6.2f s\n' total $$total; \
	test $$pass = 1
endef

.PHONY: sim sim-poppy

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_BENCH) $(SIM_RTL)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(SIM_TOP) \
	  --Mdir $(SIM_DIR)/verilator/obj -j $(SIM_JOBS) -o ../$(SIM_TOP) \
	  $(SIM_RTL) -v $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1)

sim: $(SIM_DIR)/verilator/$(SIM_TOP)
	$(call sim_check,verilator,$(SIM_DIR)/verilator/$(SIM_TOP))

sim-poppy: $(SIM_BENCH) $(SIM_RTL)
	@mkdir -p $(SIM_DIR)/poppy
	$(call sim_check,poppy,poppy sim --timescale 1ns/1ps --top $(SIM_TOP) $(SIM_RTL) -v $(SIM_CELLS) $(SIM_BENCH))
