BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

include tools/tools.mk
-include tests/bench.mk
# ECO 1's targets (scripts/eco.mk) patched release 1.1; its RTL is now the design's own, so
# they run only at the commit the README names
include $(filter-out scripts/eco.mk,$(wildcard scripts/*.mk))

RTL_FILES := rtl/fcoe_pkg.sv $(sort $(filter-out rtl/fcoe_pkg.sv,$(wildcard rtl/*.sv)))
LEVELS := fc_port fcoe_adapter
include $(foreach level,$(LEVELS),flow/$(level)/config.mk)
FLOW_LIBRARY := flow/common.tcl flow/scan.tcl flow/checks.tcl tools/hooks/wires.tcl
ROUTE_LIBRARY := $(FLOW_LIBRARY) flow/corners.tcl flow/extract.tcl tools/hooks/repair.tcl

.PHONY: all synth floorplan place abstract ci-flow early check-floorplan check-floorplan-top picture picture-routed FORCE
all: place

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stage
# depends on a stamp that holds a digest of its inputs and is rewritten only when it differs.
# Every stage that times the design counts the hardened blocks' views among its inputs.
define stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# A stage fails, and leaves no result, when a constraint matched nothing
define flow_stage
	$(call run_flow,$(1),flow/$(2).tcl,$(BUILD)/$(1)/$(3).log) || (rm -f $(BUILD)/$(1)/$(3).odb; tail -20 $(BUILD)/$(1)/$(3).log; false)
	$(call check_unmatched,$(BUILD)/$(1)/$(3).log) || (rm -f $(BUILD)/$(1)/$(3).odb; false)
endef

# STAGES OF ONE LEVEL
# $(1) level, $(2) views of its hardened blocks, $(3) black boxes of its synthesis
define level_rules
$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(call stamp,$$@,$(RTL_FILES) tools/synth.tcl constraints/$(1).func.sdc flow/$(1)/config.mk)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	rm -rf $(BUILD)/$(1)/stages && mkdir -p $(BUILD)/$(1)
	$$(call synthesize,$(1),$(BUILD)/$(1),$(RTL_FILES),constraints/$(1).func.sdc,,$(3)) || (tail -20 $(BUILD)/$(1)/1_synth.log; false)

$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(2) FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/1_synth.v $(2) $(FLOW_LIBRARY) flow/floorplan.tcl flow/$(1)/setup.tcl \
		flow/$(1)/floorplan.tcl flow/$(1)/power.tcl constraints/$(1).func.sdc)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	$$(call flow_stage,$(1),floorplan,2_floorplan)

$(BUILD)/$(1)/3_1_global.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/2_floorplan.def $(2) $(FLOW_LIBRARY) flow/global_place.tcl flow/$(1)/place.tcl)
$(BUILD)/$(1)/3_1_global.odb: $(BUILD)/$(1)/3_1_global.stamp
	$$(call flow_stage,$(1),global_place,3_1_global)

$(BUILD)/$(1)/3_place.stamp: $(BUILD)/$(1)/3_1_global.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/3_1_global.def $(2) $(FLOW_LIBRARY) flow/detail_place.tcl flow/$(1)/place.tcl)
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp
	$$(call flow_stage,$(1),detail_place,3_place)

$(BUILD)/$(1)/4_cts.stamp: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/3_place.def $(2) $(ROUTE_LIBRARY) flow/clock.tcl flow/$(1)/clock.tcl tools/hooks/clock.tcl \
		constraints/$(1).func.sdc constraints/$(1).shift.sdc)
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.stamp
	$$(call flow_stage,$(1),clock,4_cts)

$(BUILD)/$(1)/5_1_grt.stamp: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/4_cts.def $(2) $(ROUTE_LIBRARY) flow/global_route.tcl flow/$(1)/route.tcl \
		constraints/$(1).func.sdc constraints/$(1).shift.sdc)
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.stamp
	$$(call flow_stage,$(1),global_route,5_1_grt)

$(BUILD)/$(1)/5_2_route.stamp: $(BUILD)/$(1)/5_1_grt.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/5_1_grt.def $(BUILD)/$(1)/5_1_grt.guide $(2) $(ROUTE_LIBRARY) flow/detail_route.tcl \
		flow/$(1)/route.tcl constraints/$(1).func.sdc)
$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.stamp
	$$(call flow_stage,$(1),detail_route,5_2_route)

$(BUILD)/$(1)/5_2_trim.stamp: $(BUILD)/$(1)/5_2_route.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/5_2_route.def $(BUILD)/$(1)/5_2_route.spef $(BUILD)/$(1)/5_1_grt.guide $(2) $(ROUTE_LIBRARY) \
		flow/schedule.tcl flow/schedule_trim.tcl $(wildcard flow/$(1)/clock_schedule.tcl) flow/$(1)/route.tcl \
		constraints/$(1).func.sdc)
$(BUILD)/$(1)/5_2_trim.odb: $(BUILD)/$(1)/5_2_trim.stamp
	$$(call flow_stage,$(1),schedule_trim,5_2_trim)

$(BUILD)/$(1)/5_3_repair.stamp: $(BUILD)/$(1)/5_2_trim.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/5_2_trim.def $(BUILD)/$(1)/5_2_trim.spef $(BUILD)/$(1)/5_1_grt.guide $(2) $(ROUTE_LIBRARY) \
		flow/route_repair.tcl flow/$(1)/route.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc)
$(BUILD)/$(1)/5_3_repair.odb: $(BUILD)/$(1)/5_3_repair.stamp
	$$(call flow_stage,$(1),route_repair,5_3_repair)

$(BUILD)/$(1)/6_1_fill.stamp: $(BUILD)/$(1)/5_3_repair.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/5_3_repair.def $(2) $(ROUTE_LIBRARY) flow/fill.tcl flow/$(1)/route.tcl tools/hooks/fill.tcl \
		constraints/$(1).func.sdc constraints/$(1).shift.sdc)
$(BUILD)/$(1)/6_1_fill.odb: $(BUILD)/$(1)/6_1_fill.stamp
	$$(call flow_stage,$(1),fill,6_1_fill)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_1_fill.odb flow/merge_gds.py $($(1)_MACRO_LAYOUTS)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/$(1)/6_final.def $$@ $(PLATFORM_DIR) $($(1)_GDS_MACROS) \
		> $(BUILD)/$(1)/6_final_gds.log 2>&1 \
		|| (rm -f $$@; tail -20 $(BUILD)/$(1)/6_final_gds.log; false)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) trim-$(1) route-repair-$(1) fill-$(1) gds-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
cts-$(1): $(BUILD)/$(1)/4_cts.odb
grt-$(1): $(BUILD)/$(1)/5_1_grt.odb
route-$(1): $(BUILD)/$(1)/5_2_route.odb
trim-$(1): $(BUILD)/$(1)/5_2_trim.odb
route-repair-$(1): $(BUILD)/$(1)/5_3_repair.odb
fill-$(1): $(BUILD)/$(1)/6_1_fill.odb
gds-$(1): $(BUILD)/$(1)/6_final.gds
endef

# PARTITION ABSTRACT
# From the routed and extracted block: the LEF and one Liberty view a corner, each in a
# session of its own with one corner loaded
$(BUILD)/fc_port/abstract.stamp: $(BUILD)/fc_port/6_1_fill.odb FORCE
	$(call stamp,$@,$(BUILD)/fc_port/6_final.def $(BUILD)/fc_port/6_final.spef flow/common.tcl flow/abstract.tcl constraints/fc_port.func.sdc \
		constraints/fc_port.shift.sdc)
$(fc_port_VIEWS) &: $(BUILD)/fc_port/abstract.stamp
	for corner in $(fc_port_ABSTRACT_CORNERS); do \
		ABSTRACT_CORNER=$$corner $(call run_flow,fc_port,flow/abstract.tcl,$(BUILD)/fc_port/abstract_$$corner.log) || exit 1; \
	done

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level),$($(level)_MACRO_VIEWS),$($(level)_BLACKBOXES))))

# ECO ROUNDS
# make eco-LEVEL ECO_STAGE=4_cts saves 4_cts_eco beside the stage it starts from
eco-%: FORCE
	ECO_STAGE=$(ECO_STAGE) $(call run_flow,$*,flow/eco.tcl,$(BUILD)/$*/$(ECO_STAGE)_eco.log)

# LEVELS
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
abstract: $(fc_port_VIEWS)

# CI FLOW
# The partition through global placement, whose checks stop it on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply;
# then its netlist is proved equal to the RTL.
ci-flow: $(BUILD)/fc_port/3_1_global.odb
	$(call prove_equal,fc_port,3_1_global,)

# SIGN-OFF BEFORE ROUTING
early: $(BUILD)/fc_port/3_1_global.odb $(BUILD)/fcoe_adapter/1_synth.v
	signoff run signoff/fc_port.toml --early $(BUILD)/fc_port/3_1_global.def -D build=$(BUILD)
	signoff run signoff/fcoe_adapter.toml --early $(BUILD)/fcoe_adapter/1_synth.v -D build=$(BUILD)

# FLOORPLAN AND SCAN TARGETS
check_floorplan = BLOCK=$(1) CHECK_STAGE=$(2) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -exit scripts/check_floorplan.tcl
check-floorplan: $(BUILD)/fc_port/3_1_global.odb
	$(call check_floorplan,fc_port,3_1_global)
check-floorplan-top: $(BUILD)/fcoe_adapter/3_place.odb
	$(call check_floorplan,fcoe_adapter,3_place)

# PICTURES
picture: $(BUILD)/fcoe_adapter/3_place.odb $(BUILD)/fc_port/3_place.odb
	for level in $(LEVELS); do \
		BLOCK=$$level PICTURE_STAGE=3_place BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
			openroad -no_init -exit flow/picture.tcl > $(BUILD)/$$level/picture.log 2>&1 || exit 1; \
	done

# Both routed levels (doc/images/LEVEL_routed.png are copies)
picture-routed: $(BUILD)/fcoe_adapter/6_final.gds
	for level in fc_port:0.2 fcoe_adapter:0.3; do \
		BLOCK=$${level%%:*} PICTURE_STAGE=6_final PICTURE_RESOLUTION=$${level##*:} BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
			QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/$${level%%:*}/picture_routed.log 2>&1 || exit 1; \
	done

# PROTOCOL MODELS
# Outside CI: about four minutes on four threads
.PHONY: model
model:
	$(MAKE) -C model check

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command on each, the partition
# first since the top's run reads its verdict, then the own checks on the routed layouts
SIGNOFF_OUT ?= $(BUILD)/signoff
OWN_CHECKS := scan-shift-fc_port scan-shift-fcoe_adapter reset-x flat-timing clock-check \
	hold-buffers-fc_port hold-buffers-fcoe_adapter slvt-share-fc_port slvt-share-fcoe_adapter \
	check-floorplan check-floorplan-top
# SIGNOFF_FLAGS=--record adds the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(BUILD)/fc_port/6_final.gds $(fc_port_VIEWS) $(BUILD)/fcoe_adapter/6_final.gds
	signoff run signoff/fc_port.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/fc_port $(SIGNOFF_FLAGS)
	signoff run signoff/fcoe_adapter.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/fcoe_adapter $(SIGNOFF_FLAGS)
	$(MAKE) -k $(OWN_CHECKS)
