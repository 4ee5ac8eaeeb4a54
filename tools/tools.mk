# TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
TOOLS_DIR := $(abspath tools)

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,FILES,SDC,PARAMS,BLACKBOXES)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_PARAMS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_THREADS=$(call level_threads,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(2)/1_synth.log 2>&1

# THREADS
# Each level's stages run with the thread count pinned in its settings (LEVEL_THREADS), so
# that a rebuild repeats them exactly; THREADS serves the rest
level_threads = $(or $($(1)_THREADS),$(THREADS))

# PLACE AND ROUTE
# $(call run_flow,BLOCK,SCRIPT,LOG)
run_flow = BLOCK=$(1) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(call level_threads,$(1)) \
	FLOW_HOOKS=$(TOOLS_DIR)/hooks $(PNR_TOOL) -exit $(2) > $(3) 2>&1

# Messages of a constraint that matches nothing: port, pin, instance, clock or net not
# found, or an exception left with an empty list
UNMATCHED_MESSAGES = STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471
check_unmatched = ! grep -E '$(UNMATCHED_MESSAGES)' $(1)

# EQUIVALENCE
# $(call prove_equal,BLOCK,NETLIST_DB_STAGE,PARAMS): the netlist of a stage against the RTL,
# scan outputs taken off both and scan_en held at 0. The checker refuses inputs in its own
# folder and paths through links, so it runs in the real folder with inputs one below.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	AO_$(vt)_TT_nldm_211120.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

define prove_equal
	rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach p,$(3),-G $(p)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(BUILD)/$(1)/equiv/in/ref.v $(RTL_FILES) > $(BUILD)/$(1)/equiv/ref.log 2>&1
	EQUIV_STAGE=$(2) $(call run_flow,$(1),$(TOOLS_DIR)/hooks/equiv_netlist.tcl,$(BUILD)/$(1)/equiv/netlist.log)
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['core_clk', 'fc_rx_clk', 'fc_tx_clk', 'scan_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: report.json" \
		> $(BUILD)/$(1)/equiv/job.yaml
	cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equiv/in/stages
	cd $(realpath $(BUILD))/$(1)/equiv && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1
endef
comma := ,

# $(call prove_equal_eco,TOP,DIR,DATABASE,RTL_FILES): an ECO's routed database against its patched
# RTL, in DIR beside the ECO's synthesis stages; partitions stay black boxes on both sides, so
# the top's FC clock ports, which feed only the partitions, are no clocks of the proof (the
# checker refused the job that named them: golden-lacks-named-port)
define prove_equal_eco
	rm -rf $(2)/equiv && mkdir -p $(2)/equiv/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --blackbox fc_port \
		--remove-port scan_out -o $(2)/equiv/in/ref.v $(4) > $(2)/equiv/ref.log 2>&1
	EQUIV_STAGE=eco EQUIV_DB=$(3) $(call run_flow,$(1),$(TOOLS_DIR)/hooks/equiv_netlist.tcl,$(2)/equiv/netlist.log)
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['core_clk', 'scan_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: report.json" \
		> $(2)/equiv/job.yaml
	cp -r $(2)/stages $(2)/equiv/in/stages
	cd $(realpath $(2))/equiv && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1
endef
