# TIMING AND AREA CHECKS
# STAGE is the layout of the level checked (the top's for flat runs), PARTITION_STAGE that of
# the partition copies under the top. Reports and netlists made from layouts go to TIMING_BUILD.
TIMING_BUILD ?= $(BUILD)/timing
STAGE ?= 6_final
PARTITION_STAGE ?= 6_final
TIMING_MODES := func shift
TIMING_CORNERS := slow fast

.PHONY: flat-timing clock-check

# STAGE NETLISTS
# The flow's own netlist and SPEF where the stage has them; otherwise both from the layout,
# with wires estimated from placement before routing
stage_netlist = $(or $(wildcard $(BUILD)/$(1)/$(2).v),$(TIMING_BUILD)/$(1)/$(2).v)
stage_spef = $(or $(wildcard $(BUILD)/$(1)/$(2).spef),$(TIMING_BUILD)/$(1)/$(2).spef)
define stage_netlist_rule
$(TIMING_BUILD)/$(1)/%.v $(TIMING_BUILD)/$(1)/%.spef: $(BUILD)/$(1)/%.def scripts/flat_netlist.tcl
	@mkdir -p $(TIMING_BUILD)/$(1)
	BLOCK=$(1) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST_STAGE=$$* NETLIST_OUT=$(TIMING_BUILD)/$(1) \
		openroad -no_init -exit scripts/flat_netlist.tcl > $(TIMING_BUILD)/$(1)/$$*_netlist.log 2>&1 \
		|| (grep -E '^netlist|ERROR' $(TIMING_BUILD)/$(1)/$$*_netlist.log; rm -f $(TIMING_BUILD)/$(1)/$$*.v; false)
endef
$(foreach level,fc_port fcoe_adapter,$(eval $(call stage_netlist_rule,$(level))))

TOP_TIMING_INPUTS = $(call stage_netlist,fcoe_adapter,$(STAGE)) $(call stage_spef,fcoe_adapter,$(STAGE)) \
	$(call stage_netlist,fc_port,$(PARTITION_STAGE)) $(call stage_spef,fc_port,$(PARTITION_STAGE))
timing_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	TOP_NETLIST=$(call stage_netlist,fcoe_adapter,$(STAGE)) TOP_SPEF=$(call stage_spef,fcoe_adapter,$(STAGE))

# FLAT TIMING
# make -k -j 3 flat-timing runs the four sessions side by side, each with one corner loaded
define flat_timing_rule
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $$(TOP_TIMING_INPUTS)
	@mkdir -p $(TIMING_BUILD)/flat_$$(STAGE)/$(1)/$(2)
	@$$(timing_env) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(TIMING_BUILD)/flat_$$(STAGE) \
		PARTITION_NETLIST=$$(call stage_netlist,fc_port,$$(PARTITION_STAGE)) \
		PARTITION_SPEF=$$(call stage_spef,fc_port,$$(PARTITION_STAGE)) \
		sta -no_init -exit scripts/flat_timing.tcl > $(TIMING_BUILD)/flat_$$(STAGE)/$(1)/$(2)/sta.log 2>&1; \
		status=$$$$?; grep -E '^(flat|Error)' $(TIMING_BUILD)/flat_$$(STAGE)/$(1)/$(2)/sta.log || status=1; exit $$$$status
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

flat-timing:
	$(MAKE) --no-print-directory -k $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),flat-timing-$(mode)-$(corner)))

# CLOCK TREES
# The partition alone at STAGE; the top flat at STAGE, with its partitions at PARTITION_STAGE
.PHONY: clock-check-fc_port clock-check-fcoe_adapter
clock-check-fc_port: $(call stage_netlist,fc_port,$(STAGE)) $(call stage_spef,fc_port,$(STAGE))
	@mkdir -p $(TIMING_BUILD)/clock_fc_port_$(STAGE)
	@PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CLOCK_LEVEL=fc_port CLOCK_OUT=$(TIMING_BUILD)/clock_fc_port_$(STAGE) \
		PARTITION_NETLIST=$(call stage_netlist,fc_port,$(STAGE)) PARTITION_SPEF=$(call stage_spef,fc_port,$(STAGE)) \
		sta -no_init -exit scripts/clock_check.tcl > $(TIMING_BUILD)/clock_fc_port_$(STAGE)/sta.log 2>&1; \
		status=$$?; grep -E '^(clock|Error)' $(TIMING_BUILD)/clock_fc_port_$(STAGE)/sta.log || status=1; exit $$status

clock-check-fcoe_adapter: $(TOP_TIMING_INPUTS)
	@mkdir -p $(TIMING_BUILD)/clock_fcoe_adapter_$(STAGE)
	@$(timing_env) CLOCK_LEVEL=fcoe_adapter CLOCK_OUT=$(TIMING_BUILD)/clock_fcoe_adapter_$(STAGE) \
		PARTITION_NETLIST=$(call stage_netlist,fc_port,$(PARTITION_STAGE)) \
		PARTITION_SPEF=$(call stage_spef,fc_port,$(PARTITION_STAGE)) \
		sta -no_init -exit scripts/clock_check.tcl > $(TIMING_BUILD)/clock_fcoe_adapter_$(STAGE)/sta.log 2>&1; \
		status=$$?; grep -E '^(clock|Error)' $(TIMING_BUILD)/clock_fcoe_adapter_$(STAGE)/sta.log || status=1; exit $$status

clock-check:
	$(MAKE) --no-print-directory -k clock-check-fc_port clock-check-fcoe_adapter

# HOLD BUFFERS AND SLVT SHARE
# Each reads the level's layout at STAGE
area_check = @mkdir -p $(TIMING_BUILD)/$(1); \
	BLOCK=$(1) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(2)=$(STAGE) \
	openroad -no_init -exit $(3) > $(TIMING_BUILD)/$(1)/$(4)_$(STAGE).log 2>&1; \
	status=$$?; grep -E '^$(5) ' $(TIMING_BUILD)/$(1)/$(4)_$(STAGE).log || status=1; exit $$status

hold-buffers-%: FORCE
	$(call area_check,$*,HOLD_STAGE,scripts/hold_buffer_area.tcl,hold_buffers,hold-area)

slvt-share-%: FORCE
	$(call area_check,$*,SLVT_STAGE,scripts/slvt_share.tcl,slvt_share,slvt)
