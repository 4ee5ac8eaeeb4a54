# A picture of a saved stage, drawn from its DEF with the LEFs that the flow reads
set block $::env(BLOCK)
set results_dir $::env(BUILD_DIR)/$block
set platform_dir $::env(PLATFORM_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$block ne "fc_port"} {
    read_lef $::env(BUILD_DIR)/fc_port/fc_port.lef
}
read_def $results_dir/$stage.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Instances/Physical/*" visible false
# um a pixel
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.15}]
save_image -resolution $resolution $results_dir/$stage.png
