# ECO 1: RECEIVED PAUSE AT THE PORT'S RATE
# The released RTL, testbench and unit tests stay as they are. Each patch in eco/ applies to a
# copy of them under the build folder, and a hunk that does not apply exactly stops the build.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO_COPIED := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tests/units/*.sv tests/units/*.sh tests/units/models/*.sv)

.PHONY: eco-source eco-bench eco-units eco-regress-depth

$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_COPIED))
$(ECO_SRC)/applied.stamp: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/units $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
			|| { cat $(ECO_SRC)/$$(basename $$patch).log; exit 1; }; \
	done
	! find $(ECO_SRC) -name '*.rej' | grep .
	touch $@

eco-source: $(ECO_SRC)/applied.stamp

# TESTBENCH ON THE PATCHED RTL
# Every run of the released testbench, then the runs that the ECO adds
ECO_BENCH_RUNS := $(BENCH_RUNS) pause_rates
# The patches add no file, so the copy holds the same file names
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BENCH_RTL))
ECO_BENCH_FILES = $(ECO_SRC)/tb/fcoe_model_pkg.sv $(ECO_SRC)/tb/fcoe_adapter_tb.sv

$(ECO_DIR)/bench/rtl/sim: $(ECO_SRC)/applied.stamp $(BENCH_MODELS)
	@mkdir -p $(ECO_DIR)/bench
	rm -rf $(@D)
	$(BENCH_SIM) --Mdir $(@D) $(BENCH_MODELS) $(ECO_RTL) $(ECO_BENCH_FILES) > $(ECO_DIR)/bench/rtl.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/bench/rtl.log; false; }

eco-bench: $(ECO_DIR)/bench/rtl/sim
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  log=$(ECO_DIR)/bench/$$run.log; \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  $(BENCH_CHECK); \
	done; \
	exit $$failed

# UNIT TESTBENCHES OF THE TOP ON THE PATCHED RTL
eco-units: $(ECO_SRC)/applied.stamp
	BUILD_DIR=$(abspath $(ECO_DIR))/units bash $(ECO_SRC)/tests/units/run_top.sh

# CROSSING FIFO DEPTHS ON THE PATCHED RTL
eco-regress-depth: $(ECO_SRC)/applied.stamp
	$(MAKE) regress-depth BENCH_BUILD=$(ECO_DIR)/bench BENCH_FILES="$(ECO_BENCH_FILES)" \
		BENCH_DEPTH_RTL="$(filter-out %/fc_port.sv %/sync_cell.sv,$(ECO_RTL)) tests/units/models/sync_cell_model.sv"
