# Every stage of this level runs on 8 threads, whatever THREADS the make call gives
fc_port_THREADS := 8
# Views of the placed partition that the top reads, one Liberty file a corner
fc_port_ABSTRACT_CORNERS := SS TT FF
fc_port_VIEWS := $(BUILD)/fc_port/fc_port.lef \
	$(foreach corner,$(fc_port_ABSTRACT_CORNERS),$(BUILD)/fc_port/fc_port_$(corner).lib $(BUILD)/fc_port/fc_port_$(corner).clocks)
fc_port_BLACKBOXES :=
fc_port_MACRO_VIEWS :=
