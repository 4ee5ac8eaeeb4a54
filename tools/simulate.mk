# SIMULATION
SIM_TOOL ?= poppy

# $(call simulate,FILE_LIST,TOP,LOG,OPTIONS): compiled and run at once in four states; the
# simulator exits 1 on $error
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) \
	$(4) > $(3) 2>&1

# Netlists run on the kit's cell models with their timing blocks off
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify)
