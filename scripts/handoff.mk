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

$(HANDOFF_OUT)/$(1).%.sdc: $(HANDOFF_WORK)/$(1).stamp
	cp constraints/$(1).$$*.sdc $$@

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
		"The constraint files source /opt/signoff/sdc.tcl, the sign-off command's helper for port" \
		"budgets, so they can be read only where that helper is installed." \
		"" \
		"The partition's timing models are the views that the top was signed off with. The top's" \
		"are written from its functional constraints with scan_mode and scan_clk left free and" \
		"scan_clk created beside the functional clocks, so that they carry the arcs of both modes." \
		"scan_en is held at 0 in them." \
		> $@
