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
# RESET X
# The RTL top from unknown registers: clocks running, every input driven, reset applied and
# released, and every control output checked for unknown bits at fixed times
RESET_X_BUILD ?= $(BUILD)/reset_x
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_MODELS := tests/units/models/icg_model.sv tests/units/models/fakeram_256x128.sv

.PHONY: reset-x
reset-x:
	rm -rf $(RESET_X_BUILD) && mkdir -p $(RESET_X_BUILD)
	printf '%s\n' $(abspath $(RESET_X_MODELS) $(RESET_X_RTL) scripts/reset_x/reset_x_tb.sv) > $(RESET_X_BUILD)/files.f
	$(call simulate,$(RESET_X_BUILD)/files.f,reset_x_tb,$(RESET_X_BUILD)/reset_x.log) \
		|| { tail -n 30 $(RESET_X_BUILD)/reset_x.log; false; }
	grep '^RESET X PASS' $(RESET_X_BUILD)/reset_x.log

# BROKEN RTL
# Each copy of the RTL has the reset of one control register taken out (its first
# assignment, which is the reset branch), and the check must fail on it
RESET_X_FAULTS := fabric_tx:pin_valid fc_port:enc_flush

.PHONY: reset-x-broken
reset-x-broken:
	@failed=0; \
	for item in $(RESET_X_FAULTS); do \
	  file=rtl/$${item%%:*}.sv; register=$${item##*:}; folder=$(RESET_X_BUILD)/broken/$$register; \
	  mkdir -p $$folder; \
	  sed "0,/^ *$$register *<= *[^;]*; *$$/{//d}" $$file > $$folder/$$(basename $$file); \
	  [ "$$(diff $$file $$folder/$$(basename $$file) | grep -c '^<')" = 1 ] || { echo "FAIL $$register: no reset line taken out"; exit 1; }; \
	  rtl=$$(printf '%s\n' $(RTL_FILES) | sed "s#^$$file\$$#$$folder/$$(basename $$file)#"); \
	  $(MAKE) --no-print-directory reset-x RESET_X_BUILD=$$folder/run RESET_X_RTL="$$rtl" > $$folder/run.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "RESET X FAIL" $$folder/run/reset_x.log; then \
	    echo "PASS $$register: $$(grep -h ' is [01]*[xz]' $$folder/run/reset_x.log | head -n 1 | sed 's/^ *//')"; \
	  else echo "FAIL $$register: no RESET X FAIL (see $$folder/run.log)"; failed=1; fi; \
	done; \
	exit $$failed
