# The partitions are black boxes in the top's synthesis and hardened blocks in its layout
fcoe_adapter_BLACKBOXES := fc_port
fcoe_adapter_MACRO_VIEWS := $(fc_port_VIEWS)
# The GDS takes the partitions' own layouts and draws the SRAMs from their LEF
fcoe_adapter_MACRO_LAYOUTS := $(BUILD)/fc_port/6_final.gds
fcoe_adapter_GDS_MACROS := --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(BUILD)/fc_port/fc_port.lef \
	--gds $(BUILD)/fc_port/6_final.gds
