# The partitions are black boxes in the top's synthesis and hardened blocks in its layout
fcoe_adapter_BLACKBOXES := fc_port
fcoe_adapter_MACRO_VIEWS := $(fc_port_VIEWS)
