include tools/simulate.mk

# SCAN SHIFT
# make scan-shift-LEVEL: the level's netlist is copied, its chains traced back from every
# scan output, and a pattern shifted through all of them at once
SCAN_BUILD ?= $(BUILD)/scan_shift

# The top's newest netlist with chains, unless a stage is given
SCAN_TOP_STAGES := 3_1_global 3_place 6_final
SCAN_TOP_NETLISTS = $(foreach stage,$(SCAN_TOP_STAGES),$(wildcard $(BUILD)/fcoe_adapter/$(stage).v))
SCAN_TOP_STAGE ?= $(if $(SCAN_TOP_NETLISTS),$(basename $(notdir $(firstword $(shell ls -t $(SCAN_TOP_NETLISTS))))),none)
SCAN_NETLIST_fc_port ?= $(BUILD)/fc_port/6_final.v
SCAN_NETLIST_fcoe_adapter ?= $(BUILD)/fcoe_adapter/$(SCAN_TOP_STAGE).v
SCAN_CELLS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_SRAM := $(PLATFORM_DIR)/verilog/fakeram_256x128.v

# $(1) level, $(2) hardened blocks, $(3) other models
define scan_shift_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	rm -rf $(SCAN_BUILD)/$(1) && mkdir -p $(SCAN_BUILD)/$(1)
	@echo "netlist $$(SCAN_NETLIST_$(1))"
	cp $$(SCAN_NETLIST_$(1)) $(SCAN_BUILD)/$(1)/$(1).v $(foreach block,$(2),&& cp $$(SCAN_NETLIST_$(block)) $(SCAN_BUILD)/$(1)/$(block).v)
	$(PYTHON_EXE) scripts/scan_shift/cell_models.py --cells $(SCAN_CELLS) --out $(SCAN_BUILD)/$(1)/cells.v
	$(PYTHON_EXE) scripts/scan_shift/trace_chains.py --netlist $(SCAN_BUILD)/$(1)/$(1).v --top $(1) \
		$(foreach block,$(2),--block $(block)=$(SCAN_BUILD)/$(1)/$(block).v) $(foreach model,$(3),--model $(model)) \
		--cells $(SCAN_CELLS) --out $(SCAN_BUILD)/$(1)
	cat $(SCAN_BUILD)/$(1)/chains.txt
	printf '%s\n' +incdir+$(SCAN_BUILD)/$(1) $(SCAN_BUILD)/$(1)/cells.v $(3) \
		$(foreach block,$(2),$(SCAN_BUILD)/$(1)/$(block).v) $(SCAN_BUILD)/$(1)/$(1).v \
		$(abspath scripts/scan_shift/scan_shift_tb.sv) > $(SCAN_BUILD)/$(1)/files.f
	$$(call simulate_netlist,$(SCAN_BUILD)/$(1)/files.f,scan_shift_tb,$(SCAN_BUILD)/$(1)/shift.log) \
		|| { tail -n 30 $(SCAN_BUILD)/$(1)/shift.log; false; }
	grep '^chain' $(SCAN_BUILD)/$(1)/shift.log
	grep '^SCAN SHIFT PASS' $(SCAN_BUILD)/$(1)/shift.log
endef

$(eval $(call scan_shift_rules,fc_port,,))
$(eval $(call scan_shift_rules,fcoe_adapter,fc_port,$(SCAN_SRAM)))

# BROKEN NETLISTS
# Each copy of the partition's netlist has one fault, and the check must fail on it with
# the message given: two links exchanged between the first and the last chain and one link
# left open are found by the trace, a flop whose scan enable is tied low by the shift
SCAN_FAULTS := swap:TRACE cut:TRACE enable:SHIFT

.PHONY: scan-shift-broken
scan-shift-broken:
	@mkdir -p $(SCAN_BUILD)/broken
	@failed=0; \
	for item in $(SCAN_FAULTS); do \
	  fault=$${item%%:*}; check=$${item##*:}; log=$(SCAN_BUILD)/broken/$$fault.log; \
	  $(PYTHON_EXE) scripts/scan_shift/break_netlist.py --netlist $(SCAN_NETLIST_fc_port) --top fc_port \
	    --cells $(SCAN_CELLS) --fault $$fault --out $(SCAN_BUILD)/broken/fc_port_$$fault.v || exit 1; \
	  $(MAKE) --no-print-directory scan-shift-fc_port SCAN_BUILD=$(SCAN_BUILD)/broken/$$fault \
	    SCAN_NETLIST_fc_port=$(SCAN_BUILD)/broken/fc_port_$$fault.v > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "SCAN $$check FAIL" $$log; then \
	    echo "PASS $$fault: $$(grep -h 'SCAN TRACE FAIL\|^chain.*FAIL' $$log | head -n 1)"; \
	  else echo "FAIL $$fault: no SCAN $$check FAIL (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed
