# Every stage of this level runs on 8 threads, whatever THREADS the make call gives
fcoe_adapter_THREADS := 8
# The partitions are black boxes in the top's synthesis and hardened blocks in its layout
fcoe_adapter_BLACKBOXES := fc_port
fcoe_adapter_MACRO_VIEWS := $(fc_port_VIEWS)
# The GDS takes the partitions' own layouts and keeps the SRAMs as empty cells
fcoe_adapter_MACRO_LAYOUTS := $(BUILD)/fc_port/6_final.gds
fcoe_adapter_GDS_MACROS := --black-box $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(BUILD)/fc_port/fc_port.lef \
	--gds $(BUILD)/fc_port/6_final.gds
