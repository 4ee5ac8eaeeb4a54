# ECO 1: RECEIVED PAUSE AT THE PORT'S RATE
# The released RTL, testbench and unit tests stay as they are. Each patch in eco/ applies to a
# copy of them under the build folder, and a hunk that does not apply exactly stops the build.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO_COPIED := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tests/units/*.sv tests/units/*.sh tests/units/models/*.sv)

.PHONY: eco-source eco-bench eco-units eco-control eco-regress-depth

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
# eco-control runs the control units' bench alone, which holds the quantum counter's cases
eco-units: $(ECO_SRC)/applied.stamp
	BUILD_DIR=$(abspath $(ECO_DIR))/units bash $(ECO_SRC)/tests/units/run_top.sh

eco-control: $(ECO_SRC)/applied.stamp
	mkdir -p $(ECO_DIR)/units
	UNITS=control BUILD_DIR=$(abspath $(ECO_DIR))/units bash $(ECO_SRC)/tests/units/run_top.sh > $(ECO_DIR)/units/control.out \
		|| { cat $(ECO_DIR)/units/control.out; false; }
	cat $(ECO_DIR)/units/control.out
	grep -qx 'units: 1 passed, 0 failed' $(ECO_DIR)/units/control.out

# CROSSING FIFO DEPTHS ON THE PATCHED RTL
eco-regress-depth: $(ECO_SRC)/applied.stamp
	$(MAKE) regress-depth BENCH_BUILD=$(ECO_DIR)/bench BENCH_FILES="$(ECO_BENCH_FILES)" \
		BENCH_DEPTH_RTL="$(filter-out %/fc_port.sv %/sync_cell.sv,$(ECO_RTL)) tests/units/models/sync_cell_model.sv"

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the release's top, so that unchanged logic maps alike
$(ECO_DIR)/1_synth.stamp: $(ECO_SRC)/applied.stamp FORCE
	$(call stamp,$@,$(ECO_RTL) tools/synth.tcl constraints/fcoe_adapter.func.sdc flow/fcoe_adapter/config.mk)
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	rm -rf $(ECO_DIR)/stages
	$(call synthesize,fcoe_adapter,$(ECO_DIR),$(ECO_RTL),constraints/fcoe_adapter.func.sdc,,$(fcoe_adapter_BLACKBOXES)) \
		|| (tail -20 $(ECO_DIR)/1_synth.log; false)

# ECO ON THE RELEASE'S ROUTED TOP
# The patch is worked out from the release's database and the new netlist, placed with every
# standing cell locked, repaired on placement estimates and routed incrementally; detailed
# routing, fill, the final views and the GDS follow.
ECO_FLOW := $(ROUTE_LIBRARY) flow/eco1.tcl flow/fcoe_adapter/eco1.tcl flow/fcoe_adapter/setup.tcl \
	flow/fcoe_adapter/route.tcl scripts/eco_patch.py constraints/fcoe_adapter.func.sdc constraints/fcoe_adapter.shift.sdc

$(ECO_DIR)/5_1_grt.stamp: $(ECO_DIR)/1_synth.v $(BUILD)/fcoe_adapter/6_1_fill.odb FORCE
	$(call stamp,$@,$(ECO_DIR)/1_synth.v $(BUILD)/fcoe_adapter/6_final.def $(BUILD)/fcoe_adapter/5_1_grt.guide \
		$(BUILD)/fcoe_adapter/5_1_grt.congestion.rpt \
		$(fcoe_adapter_MACRO_VIEWS) $(ECO_FLOW))
$(ECO_DIR)/5_1_grt.odb: $(ECO_DIR)/5_1_grt.stamp
	PYTHON_EXE=$(PYTHON_EXE) $(call run_flow,fcoe_adapter,flow/eco1.tcl,$(ECO_DIR)/5_1_grt.log) \
		|| (rm -f $@; tail -20 $(ECO_DIR)/5_1_grt.log; false)
	$(call check_unmatched,$(ECO_DIR)/5_1_grt.log) || (rm -f $@; false)

$(ECO_DIR)/5_2_route.stamp: $(ECO_DIR)/5_1_grt.odb FORCE
	$(call stamp,$@,$(ECO_DIR)/5_1_grt.def $(ECO_DIR)/5_1_grt.guide $(fcoe_adapter_MACRO_VIEWS) $(ROUTE_LIBRARY) \
		flow/eco1_route.tcl flow/fcoe_adapter/route.tcl constraints/fcoe_adapter.func.sdc)
$(ECO_DIR)/5_2_route.odb: $(ECO_DIR)/5_2_route.stamp
	$(call run_flow,fcoe_adapter,flow/eco1_route.tcl,$(ECO_DIR)/5_2_route.log) \
		|| (rm -f $@; tail -20 $(ECO_DIR)/5_2_route.log; false)

$(ECO_DIR)/5_3_repair.stamp: $(ECO_DIR)/5_2_route.odb FORCE
	$(call stamp,$@,$(ECO_DIR)/5_2_route.def $(ECO_DIR)/release_netlist.txt $(fcoe_adapter_MACRO_VIEWS) $(ROUTE_LIBRARY) \
		flow/eco1_repair.tcl flow/fcoe_adapter/eco1_repair.tcl flow/extract.tcl flow/fcoe_adapter/setup.tcl flow/fcoe_adapter/route.tcl \
		constraints/fcoe_adapter.func.sdc constraints/fcoe_adapter.shift.sdc)
$(ECO_DIR)/5_3_repair.odb: $(ECO_DIR)/5_3_repair.stamp
	$(call run_flow,fcoe_adapter,flow/eco1_repair.tcl,$(ECO_DIR)/5_3_repair.log) \
		|| (rm -f $@; tail -20 $(ECO_DIR)/5_3_repair.log; false)
	$(call check_unmatched,$(ECO_DIR)/5_3_repair.log) || (rm -f $@; false)

$(ECO_DIR)/6_1_fill.stamp: $(ECO_DIR)/5_3_repair.odb FORCE
	$(call stamp,$@,$(ECO_DIR)/5_3_repair.def $(fcoe_adapter_MACRO_VIEWS) $(ROUTE_LIBRARY) flow/eco1_fill.tcl \
		flow/fcoe_adapter/setup.tcl flow/fcoe_adapter/route.tcl tools/hooks/fill.tcl \
		constraints/fcoe_adapter.func.sdc constraints/fcoe_adapter.shift.sdc)
$(ECO_DIR)/6_1_fill.odb: $(ECO_DIR)/6_1_fill.stamp
	$(call run_flow,fcoe_adapter,flow/eco1_fill.tcl,$(ECO_DIR)/6_1_fill.log) \
		|| (rm -f $@; tail -20 $(ECO_DIR)/6_1_fill.log; false)
	$(call check_unmatched,$(ECO_DIR)/6_1_fill.log) || (rm -f $@; false)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_1_fill.odb flow/merge_gds.py $(fcoe_adapter_MACRO_LAYOUTS)
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_DIR)/6_final.def $@ $(PLATFORM_DIR) $(fcoe_adapter_GDS_MACROS) \
		> $(ECO_DIR)/6_final_gds.log 2>&1 || (rm -f $@; tail -20 $(ECO_DIR)/6_final_gds.log; false)

# The [frozen] except list of the ECO's sign-off configuration, written from the patch's lists
# of removed and added cells; the configuration is committed with the list
.PHONY: eco-except
eco-except: $(ECO_DIR)/5_1_grt.odb
	$(PYTHON_EXE) scripts/eco_frozen.py --removed $(ECO_DIR)/removed.txt --added $(ECO_DIR)/added.txt \
		--config signoff/fcoe_adapter_eco1.toml

.PHONY: eco-route eco-repair eco-gds
eco-route: $(ECO_DIR)/5_2_route.odb
eco-repair: $(ECO_DIR)/5_3_repair.odb
eco-gds: $(ECO_DIR)/6_final.gds

# EQUIVALENCE
# The ECO'd top's final netlist against the patched RTL, scan outputs off and scan_en at 0
.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/6_1_fill.odb
	$(call prove_equal_eco,fcoe_adapter,$(ECO_DIR),$(ECO_DIR)/6_final.odb,$(ECO_RTL))

# OWN CHECKS ON THE ECO'D TOP
# The release's own checks, on a folder whose top is the ECO's layout and whose partition is
# the release's: flat timing in both modes at both corners, the clock check, hold-buffer area,
# SLVT share, scan shift through every chain, the floorplan checks, and reset X on the patched
# RTL. No rule builds files in that folder: its two entries are links.
ECO_VIEW := $(ECO_DIR)/view
ECO_CHECKS := flat-timing clock-check-fcoe_adapter hold-buffers-fcoe_adapter slvt-share-fcoe_adapter

.PHONY: eco-checks eco-view eco-timing-checks eco-scan-shift eco-floorplan eco-reset-x
eco-view: $(ECO_DIR)/6_1_fill.odb
	mkdir -p $(ECO_VIEW)
	ln -sfn $(abspath $(ECO_DIR)) $(ECO_VIEW)/fcoe_adapter
	ln -sfn $(abspath $(BUILD)/fc_port) $(ECO_VIEW)/fc_port

# make -k eco-checks runs every one, whatever fails
eco-checks: eco-timing-checks eco-scan-shift eco-floorplan eco-reset-x

eco-timing-checks: eco-view
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) BUILD=$(ECO_VIEW) TIMING_BUILD=$(ECO_DIR)/timing STAGE=6_final

eco-scan-shift: eco-view
	$(MAKE) --no-print-directory scan-shift-fcoe_adapter SCAN_BUILD=$(ECO_DIR)/scan_shift \
		SCAN_NETLIST_fcoe_adapter=$(ECO_DIR)/6_final.v SCAN_NETLIST_fc_port=$(BUILD)/fc_port/6_final.v

eco-floorplan: eco-view
	BLOCK=fcoe_adapter CHECK_STAGE=6_final BUILD_DIR=$(ECO_VIEW) PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -exit scripts/check_floorplan.tcl

eco-reset-x: $(ECO_SRC)/applied.stamp
	$(MAKE) --no-print-directory reset-x RESET_X_BUILD=$(ECO_DIR)/reset_x RESET_X_RTL="$(ECO_RTL)"

# HAND-OFF OF RELEASE 1.2
# The partition's views as signed off and the ECO'd top's under the top's name, written by the
# release's hand-off rules on the view folder and a folder of links to the two sign-off runs
ECO_SIGNOFF_VIEW := $(ECO_DIR)/signoff_view
.PHONY: handoff
handoff: eco-view
	mkdir -p $(ECO_SIGNOFF_VIEW)
	ln -sfn $(abspath $(SIGNOFF_OUT)/fc_port) $(ECO_SIGNOFF_VIEW)/fc_port
	ln -sfn $(abspath $(SIGNOFF_OUT)/fcoe_adapter_eco1) $(ECO_SIGNOFF_VIEW)/fcoe_adapter
	$(MAKE) --no-print-directory handoff-levels BUILD=$(ECO_VIEW) SIGNOFF_OUT=$(ECO_SIGNOFF_VIEW) \
		HANDOFF_OUT=$(abspath $(BUILD))/handoff

# SLACK CHANGES
# Every register data pin and output of the flat top timed on release 1.1's final layout and
# on the ECO'd one (functional mode, setup at the slow corner, hold at the fast one), and
# the endpoints that lost more than 0.5 ps listed (runs/r18_slack_changes.txt is a copy)
ECO_SLACKS := $(ECO_DIR)/timing/slacks
eco_slack_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP_NETLIST=$(1)/6_final.v TOP_SPEF=$(1)/6_final.spef \
	PARTITION_NETLIST=$(BUILD)/fc_port/6_final.v PARTITION_SPEF=$(BUILD)/fc_port/6_final.spef FLAT_MODE=func
.PHONY: eco-slack-changes
eco-slack-changes: $(ECO_DIR)/6_1_fill.odb
	@mkdir -p $(ECO_SLACKS)
	for item in release:$(BUILD)/fcoe_adapter eco:$(ECO_DIR); do \
		for side in slow:max fast:min; do \
			$(call eco_slack_env,$${item#*:}) FLAT_CORNER=$${side%:*} SLACK_SIDE=$${side#*:} \
				SLACK_OUT=$(ECO_SLACKS)/$${item%%:*}_$${side%:*}_$${side#*:}.txt \
				sta -no_init -exit scripts/endpoint_slacks.tcl > $(ECO_SLACKS)/$${item%%:*}_$${side%:*}.log 2>&1 \
				|| { tail -5 $(ECO_SLACKS)/$${item%%:*}_$${side%:*}.log; exit 1; }; \
		done; \
	done
	{ echo "# SETUP, slow corner"; \
	  $(PYTHON_EXE) scripts/slack_compare.py $(ECO_SLACKS)/release_slow_max.txt $(ECO_SLACKS)/eco_slow_max.txt --under 1e9 && \
	  echo "# HOLD, fast corner" && \
	  $(PYTHON_EXE) scripts/slack_compare.py $(ECO_SLACKS)/release_fast_min.txt $(ECO_SLACKS)/eco_fast_min.txt --under 1e9; } \
		> $(ECO_SLACKS)/slack_changes.txt

# PICTURE
# The ECO'd top routed (doc/images/fcoe_adapter_eco1_routed.png is a copy)
.PHONY: picture-eco
picture-eco: eco-view
	BLOCK=fcoe_adapter PICTURE_STAGE=6_final PICTURE_RESOLUTION=0.3 BUILD_DIR=$(ECO_VIEW) PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(ECO_DIR)/picture_routed.log 2>&1
