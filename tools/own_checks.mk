# OWN CHECKS
# Commands behind the project's own checks: the four-state simulator for the
# reset, scan shift and activity runs, and the router's timer for power and
# flat timing. The timer reads a 1.2 GB activity dump in under three
# minutes, where the bare open timer took thirteen and annotated the gated
# macro clocks with about a sixth of the edges that the dump holds.
OWN_SIM := poppy sim --threads 4 --timescale 1ns/1ps -nospecify
OWN_TIMER := laypnr -exit -no_init -threads 4

# The open solver runs the top's static drop check, one rail a session.
# laypnr's analyze_power_grid spreads a block's current over all of its pin
# metal and joins pin shapes without a via to their nearest neighbour. On
# the routed top it read 3.0% on VDD and 9.0% on VSS with the slice pins
# whole or cut. The open solver reads 2.8% and 2.6% as drawn there, and
# gave the sign-off's own 2.96% and 2.85% on the top before. laypnr's
# database goes over as DEF.
OWN_GRID_SOLVER := openroad -no_splash -no_init -exit -threads 1

# The placed top written out as a netlist, for flat timing before routing
TOP_PLACED_DB ?= $(SYNTH_ROOT)/build/top/results/asap7/voq_top/base/3_place.odb
TOP_PLACED_NETLIST := $(SYNTH_ROOT)/build/top/placed/voq_top.v

$(TOP_PLACED_NETLIST): $(TOP_PLACED_DB)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	laypnr -exit -no_init -threads 4 $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	    || (tail -n 20 $(@D)/write_netlist.log; exit 1)
