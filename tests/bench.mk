# TOP-LEVEL TESTBENCH
BENCH_BUILD  ?= build/bench
BENCH_RUNS   := workload mixed_sizes errors pfc credit config reset_core reset_fc_rx reset_fc_tx backpressure \
                min_frames pause_rates shared_headroom merge_order drop_counts pfc_rebuild credit_pause \
                credit_reset tx_gap status_core_reset bad_between_good credit_core_reset credit_rx_reset_lower \
                pause_quanta_lower merge_response_pfc pause_behind_controls
BENCH_PERIOD := 0.88888
BENCH_RTL    := rtl/fcoe_pkg.sv $(filter-out rtl/fcoe_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS := tests/units/models/icg_model.sv tests/units/models/fakeram_256x128.sv
BENCH_FILES  := tb/fcoe_model_pkg.sv tb/fcoe_adapter_tb.sv
BENCH_SIM    := verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -j 4 \
                --top-module fcoe_adapter_tb -o sim

# A run passes when its last line, Verilator's closing report aside, is BENCH PASS
BENCH_CHECK = if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; \
              then echo "PASS $$run $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
              else echo "FAIL $$run (see $$log)"; failed=1; fi

.PHONY: bench regress-depth

$(BENCH_BUILD)/rtl/sim: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	rm -rf $(@D)
	$(BENCH_SIM) --Mdir $(@D) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/rtl.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/rtl.log; false; }

bench: $(BENCH_BUILD)/rtl/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(BENCH_CHECK); \
	done; \
	exit $$failed

# CROSSING FIFO DEPTHS
# Verilator sets parameters only on its top module and rejects a defparam more than one level
# down, so each depth compiles a copy of fc_port.sv whose CDC_DEPTH default is changed; every
# other file is the design's own. The synchronizers are the random-resolution model, so that
# crossings also see a late first stage.
BENCH_DEPTHS := 4 8 12
BENCH_DEPTH_RUNS := workload reset_fc_rx shared_headroom merge_order credit_pause credit_reset tx_gap \
                    status_core_reset credit_core_reset credit_rx_reset_lower \
                    pause_quanta_lower merge_response_pfc pause_behind_controls
BENCH_DEPTH_RTL := $(filter-out rtl/fc_port.sv rtl/sync_cell.sv,$(BENCH_RTL)) tests/units/models/sync_cell_model.sv

.PRECIOUS: $(BENCH_BUILD)/depth%/fc_port.sv

$(BENCH_BUILD)/depth%/fc_port.sv: rtl/fc_port.sv
	@mkdir -p $(@D)
	sed 's/parameter int CDC_DEPTH = [0-9]*/parameter int CDC_DEPTH = $*/' $< > $@
	grep -q 'parameter int CDC_DEPTH = $*$$' $@

$(BENCH_BUILD)/depth%/sim: $(BENCH_BUILD)/depth%/fc_port.sv $(BENCH_DEPTH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	rm -rf $(@D)/obj
	$(BENCH_SIM) --Mdir $(@D)/obj $(BENCH_MODELS) $(BENCH_DEPTH_RTL) $< $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; false; }
	cp $(@D)/obj/sim $@

regress-depth: $(foreach depth,$(BENCH_DEPTHS),$(BENCH_BUILD)/depth$(depth)/sim)
	@failed=0; \
	for depth in $(BENCH_DEPTHS); do \
	  for run in $(BENCH_DEPTH_RUNS); do \
	    log=$(BENCH_BUILD)/depth$$depth/$$run.log; \
	    $(BENCH_BUILD)/depth$$depth/sim +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    echo -n "CDC_DEPTH $$depth: "; $(BENCH_CHECK); \
	  done; \
	done; \
	exit $$failed
