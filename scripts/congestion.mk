# OVERFLOW MAP
# The top's global-routing overflow by floorplan region, and a picture of it, from the
# global-route stage's congestion report, DEF and log (scripts/overflow_map.py). Written
# beside the stage as 5_1_grt.overflow.txt and .png.
.PHONY: overflow-map
overflow-map: $(BUILD)/fcoe_adapter/5_1_grt.overflow.txt

$(BUILD)/fcoe_adapter/5_1_grt.overflow.txt: $(BUILD)/fcoe_adapter/5_1_grt.odb scripts/overflow_map.py
	$(PYTHON_EXE) scripts/overflow_map.py $(BUILD)/fcoe_adapter/5_1_grt.def \
		$(BUILD)/fcoe_adapter/5_1_grt.congestion.rpt $(BUILD)/fcoe_adapter/5_1_grt.log \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BUILD)/fc_port/fc_port.lef $(BUILD)/fcoe_adapter/5_1_grt.overflow
