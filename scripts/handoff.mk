# HAND-OFF
# make handoff writes both levels' views into HANDOFF_OUT from the signed-off layouts and
# sign-off's own extraction. The views never depend on the stage targets: the stages stamp
# their inputs on every call, so a flow file changed since sign-off would rebuild the layouts
# that were signed off, and an order-only prerequisite would still run the stage rules. The
# inputs are checked for instead, and a missing one or a layout newer than its sign-off
# stops the run; run make signoff first on a clean build.
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_LEVELS := fc_port fcoe_adapter
HANDOFF_CORNERS := SS TT FF

handoff_inputs = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.odb $(SIGNOFF_OUT)/$(1)/report.json \
	$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef) $(fc_port_VIEWS)
handoff_views = $(addprefix $(HANDOFF_OUT)/$(1),.gds .lef .v _physical.v .func.sdc .shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF_OUT)/README.txt

handoff_flow = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_VIEW=$(2) $(3) \
	$(call run_flow,$(1),flow/handoff.tcl,$(HANDOFF_WORK)/$(1)_$(2).log)

# Hand-off sessions take HANDOFF_THREADS, whatever the level's stages are pinned to
$(HANDOFF_FILES): fc_port_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_FILES): fcoe_adapter_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@scripts/handoff_check.sh "hand-off views in $(HANDOFF_OUT)" $(HANDOFF_FILES)
	@scripts/handoff_check.sh --standalone "hand-off constraints in $(HANDOFF_OUT)" $(filter %.sdc,$(HANDOFF_FILES))

# CONSTRAINTS
# Each mode's constraints are read with sign-off's helper on the hand-off netlist, the partition's
# views and sign-off's extraction of every corner, and written out with the port budgets resolved.
# The written file is then read alone in a second session, and the two sessions' timing at every
# corner (worst paths, every port, design rules) must match line for line.
handoff_sdc_libs = $(if $(filter fcoe_adapter,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/fc_port_$(corner).lib))
handoff_sdc_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) \
	HANDOFF_NETLIST=$(3) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SPEF_DIR=$(SIGNOFF_OUT)/$(1)/parasitics \
	HANDOFF_BLOCK_LIBS=$(if $(4),$(HANDOFF_OUT)/fc_port_%s.lib)
define handoff_sdc
	@mkdir -p $(HANDOFF_WORK)/sdc
	$(call handoff_sdc_env,$(1),$(2),$(3),$(4)) HANDOFF_SDC_OUT=$@ HANDOFF_SUMMARY=$(HANDOFF_WORK)/sdc/$(1).$(2).helper.txt \
		sta -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1).$(2).write.log 2>&1 \
		|| (rm -f $@; tail -5 $(HANDOFF_WORK)/sdc/$(1).$(2).write.log; false)
	$(call handoff_sdc_env,$(1),$(2),$(3),$(4)) HANDOFF_SDC_IN=$@ HANDOFF_SUMMARY=$(HANDOFF_WORK)/sdc/$(1).$(2).resolved.txt \
		sta -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1).$(2).read.log 2>&1 \
		|| (rm -f $@; tail -5 $(HANDOFF_WORK)/sdc/$(1).$(2).read.log; false)
	@! grep -E '^(Warning|Error):? 0*(349|351|361|363|366|471):' $(HANDOFF_WORK)/sdc/$(1).$(2).write.log $(HANDOFF_WORK)/sdc/$(1).$(2).read.log \
		|| (rm -f $@; false)
	@cmp -s $(HANDOFF_WORK)/sdc/$(1).$(2).helper.txt $(HANDOFF_WORK)/sdc/$(1).$(2).resolved.txt \
		|| (echo "handoff: $@ times differently from constraints/$(1).$(2).sdc (diff $(HANDOFF_WORK)/sdc/$(1).$(2).helper.txt $(HANDOFF_WORK)/sdc/$(1).$(2).resolved.txt)"; \
		    mv $@ $@.rejected; false)
	@grep -h '^handoff-sdc' $(HANDOFF_WORK)/sdc/$(1).$(2).read.log
endef

# VIEWS OF ONE LEVEL
define handoff_rules
$(HANDOFF_WORK)/$(1).stamp: FORCE
	@scripts/handoff_check.sh "inputs of $(1)" $$(call handoff_inputs,$(1))
	@grep -q '"verdict": *"PASS"' $$(SIGNOFF_OUT)/$(1)/report.json \
		|| (echo "handoff: $(1) is not signed off ($$(SIGNOFF_OUT)/$(1)/report.json)"; false)
	@test $$(SIGNOFF_OUT)/$(1)/report.json -nt $$(BUILD)/$(1)/6_final.odb \
		|| (echo "handoff: $(1)'s layout is newer than its sign-off ($$(SIGNOFF_OUT)/$(1))"; false)
	@mkdir -p $(HANDOFF_OUT)
	$$(call stamp,$$@,$$(call handoff_inputs,$(1)) flow/common.tcl flow/handoff.tcl flow/$(1)/setup.tcl \
		constraints/$(1).func.sdc constraints/$(1).shift.sdc)

$(HANDOFF_OUT)/$(1).gds: $(HANDOFF_WORK)/$(1).stamp
	cp $$(BUILD)/$(1)/6_final.gds $$@

$(HANDOFF_OUT)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).stamp
	cp $$(SIGNOFF_OUT)/$(1)/parasitics/$$*.spef $$@

$(HANDOFF_OUT)/$(1).%.sdc: $(HANDOFF_OUT)/$(1).v $(call handoff_sdc_libs,$(1)) scripts/handoff_sdc.tcl
	$$(call handoff_sdc,$(1),$$*,$(HANDOFF_OUT)/$(1).v,$(call handoff_sdc_libs,$(1)))

$(addprefix $(HANDOFF_OUT)/$(1),.lef .v _physical.v) &: $(HANDOFF_WORK)/$(1).stamp
	$$(call handoff_flow,$(1),layout) \
		|| (rm -f $(addprefix $(HANDOFF_OUT)/$(1),.lef .v _physical.v); tail -20 $(HANDOFF_WORK)/$(1)_layout.log; false)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# LIBERTY VIEWS
# The partition's are copies of the views that the top was signed off with. The top's are
# written as the partition's are, on sign-off's extraction of each corner.
$(HANDOFF_OUT)/fc_port_%.lib: $(HANDOFF_WORK)/fc_port.stamp
	cp $(BUILD)/fc_port/fc_port_$*.lib $@

$(HANDOFF_OUT)/fcoe_adapter_%.lib: $(HANDOFF_WORK)/fcoe_adapter.stamp
	$(call handoff_flow,fcoe_adapter,$*,HANDOFF_SPEF=$(SIGNOFF_OUT)/fcoe_adapter/parasitics/$*.spef) \
		|| (rm -f $@; tail -20 $(HANDOFF_WORK)/fcoe_adapter_$*.log; false)
	$(call check_unmatched,$(HANDOFF_WORK)/fcoe_adapter_$*.log) || (rm -f $@; false)

$(HANDOFF_OUT)/README.txt: scripts/handoff.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
		"Hand-off views of fc_port and fcoe_adapter" \
		"" \
		"Every view was taken from the signed-off layout of its level. For each LEVEL:" \
		"" \
		"  LEVEL.gds                  layout; the top's holds the partitions' own layouts, and the SRAMs are empty cells" \
		"  LEVEL.lef                  abstract with signal and supply pins and blockages by layer" \
		"  LEVEL_SS.lib, _TT, _FF     timing model of each corner, on propagated clocks and sign-off's extraction" \
		"  LEVEL.v                    netlist without tap and filler cells" \
		"  LEVEL_physical.v           netlist with every cell" \
		"  LEVEL_SS.spef, _TT, _FF    sign-off's extraction of each corner" \
		"  LEVEL.func.sdc, .shift.sdc constraints of the functional and the shift mode as signed off" \
		"" \
		"The constraint files stand alone and read in any SDC reader. Every port delay is a number," \
		"and a budget that counts from a clock's mean arrival names the register clock pin nearest" \
		"that mean as its reference pin, so it matches LEVEL.v with sign-off's extraction. Each file" \
		"was timed against the constraints it was written from, at every corner, before hand-off." \
		"" \
		"The partition's timing models are the views that the top was signed off with. The top's" \
		"are written from its functional constraints with scan_mode and scan_clk left free and" \
		"scan_clk created beside the functional clocks, so that they carry the arcs of both modes." \
		"scan_en is held at 0 in them." \
		> $@
