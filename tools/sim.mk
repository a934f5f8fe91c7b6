# simulator of the reset X and scan shift checks

# $(call simulate,FILE_LISTS,TOP) runs the RTL, and simulate_netlist a netlist on the kit's cell models, both
# four-state from time 0. Timing checks stay off because the netlists carry no delays.
simulate = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed $(CHECK_SEED) \
	$(foreach list,$(1),-f $(list)) --top $(2)
simulate_netlist = $(call simulate,$(1),$(2)) -nospecify
